set_thread_count $::env(FLOW_THREADS)
read_db $::env(PROBE_IN)
set block [ord::get_db_block]

# FIRST M7 STRAP OF VDD
# Every via that touches the strap is taken out, both the cuts down to M6 and up to M8, so
# that the strap stands alone on its layer as it would after a lost via rule.
set net [$block findNet VDD]
set strap ""
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
      if {$strap eq "" || [$box xMin] < [$strap xMin]} {
        set strap $box
      }
    }
  }
}
if {$strap eq ""} {
  puts "No M7 strap of VDD found"
  exit 1
}
set cut 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box xMin] >= [$strap xMax] || [$box xMax] <= [$strap xMin]
        || [$box yMin] >= [$strap yMax] || [$box yMax] <= [$strap yMin]} {
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    if {"M7" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
      odb::dbSBox_destroy $box
      incr cut
    }
  }
}
puts "Took $cut vias off the VDD strap on M7 at x [$strap xMin] to [$strap xMax]"

write_db $::env(PROBE_OUT)
