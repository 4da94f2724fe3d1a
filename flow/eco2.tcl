set previous_stage 6_final
source flow/setup_scenes.tcl

# The base is release 1.2, read from the first ECO's results, and everything is written beside this one.
set base_results $results
set results $::env(ECO2_RESULTS)
set reports $results/reports
file mkdir $reports
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# BASE TIMING
# The scenes read this ECO's mode files, so the base is timed here with the BIST select free.
source tools/pnr_extract.tcl
step_figures base
set base_scenes [scene_lines]

# The router tracks every net that the edits below change from here on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# NETLIST QUERIES
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    stop_flow "no instance $name in the base"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    stop_flow "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stop_flow "[$inst getName] has no output"
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc is_boundary {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc unbuffered {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[lindex [input_iterms [$driver getInst]] 0] getNet]
  }
}

# The registers whose outputs reach a net through logic, up to the first register or macro.
proc cone_registers {net} {
  set found {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    set driver [net_driver $current]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[is_boundary $inst]} {
      lappend found [$inst getName]
      continue
    }
    foreach iterm [input_iterms $inst] {
      lappend pending [$iterm getNet]
    }
  }
  return [lsort -unique $found]
}

# NEW CELLS
# Every added cell and net takes the prefix eco2_, so that the records and the frozen check can
# tell them from the base.
set added {}
set added_nets {}
set touched_nets {}
set cell_count 0
set net_count 0

proc new_net {} {
  set name "eco2_net_[incr ::net_count]"
  set net [odb::dbNet_create $::block $name]
  lappend ::added_nets $net
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_gate {master_name inputs} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    stop_flow "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master "eco2_[incr ::cell_count]"]
  lappend ::added $inst
  foreach {pin net} $inputs {
    connect [$inst findITerm $pin] $net
  }
  set output [new_net]
  connect [output_iterm $inst] $output
  return $output
}

# MBIST DONE PULSE
# The done register loads on address FE instead of FF, so that it pulses in the last cycle of the
# initialisation pass. Its next state is an AND of the address FF decode with the INIT, busy and reset
# terms, and only the decode is exchanged. The address registers give inverted outputs, so address[0]
# low is its QN and the other bits high are a NOR of theirs.
set done [find_inst {u_mbist.done_q$_DFF_P_}]
set done_gate [[net_driver [unbuffered [pin_net $done D]]] getInst]
if {![regexp {^AND[2-5]x} [[$done_gate getMaster] getName]]} {
  stop_flow "the done register's next state comes from [[$done_gate getMaster] getName], not an AND gate"
}
set address_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
  set address($bit) [find_inst "u_mbist.address\[$bit\]\$_DFFE_PP_"]
  lappend address_registers [$address($bit) getName]
}
set decode_pin ""
foreach iterm [input_iterms $done_gate] {
  if {[cone_registers [$iterm getNet]] eq [lsort $address_registers]} {
    set decode_pin $iterm
  }
}
if {$decode_pin eq ""} {
  stop_flow "no input of [$done_gate getName] decodes the address alone"
}
set high_low [new_gate NOR4xp25_ASAP7_75t_R [list A [pin_net $address(1) QN] B [pin_net $address(2) QN] \
  C [pin_net $address(3) QN] D [pin_net $address(4) QN]]]
set high_high [new_gate NOR3xp33_ASAP7_75t_R [list A [pin_net $address(5) QN] B [pin_net $address(6) QN] \
  C [pin_net $address(7) QN]]]
set address_fe [new_gate AND3x1_ASAP7_75t_R [list A $high_low B $high_high C [pin_net $address(0) QN]]]
connect $decode_pin $address_fe
set done_cells $added

# BIST SELECT DRIVERS
# The select register fans out through a buffer tree that was built while its paths were held by case
# analysis, so the loads that now miss setup can sit on a slow branch far from it. Each such load is
# moved to a driver of its own beside the register, a buffer or an inverter by the parity of the
# inverters between them, so that its logic value is kept.
set select [find_inst {u_mbist.state[1]$_DFFE_PP_}]
set select_net [pin_net $select QN]
set_scene [lindex $::env(FLOW_MODES) 0]_ss

proc late_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[late_loads [[output_iterm $inst] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend loads {*}[late_loads [[output_iterm $inst] getNet] [expr {!$inverted}]]
    } else {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slack_max] < $::env(REPAIR_SETUP_MARGIN)} {
        lappend loads [list $iterm $inverted]
      }
    }
  }
  return $loads
}

set select_lines {}
set select_drivers [dict create]
foreach item [late_loads $select_net 0] {
  lassign $item iterm inverted
  if {![dict exists $select_drivers $inverted]} {
    set master [expr {$inverted ? "INVx3_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
    dict set select_drivers $inverted [new_gate $master [list A $select_net]]
  }
  lappend select_lines "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {$inverted ? "inverted" : "direct"}]"
  connect $iterm [dict get $select_drivers $inverted]
}

# SCAN CHAINS
# No register is added, and the chains are traced again so that the shift check reads this layout.
proc scan_hops {net} {
  set hops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend hops [list $iterm $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach hop [scan_hops [[output_iterm $inst] getNet]] {
        lappend hops [list $iterm [lindex $hop 1]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend hops [list "" $bterm]
    }
  }
  return $hops
}

set core_chains $::env(SCAN_CORE_CHAINS)
set chain_report [open $reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-6s %7s  %s" chain clock length "first / last"]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set hops [scan_hops $net]
    if {[llength $hops] != 1} {
      stop_flow "scan chain $chain forks or breaks after [llength $flops] flops"
    }
    set next [lindex $hops 0 1]
    if {[string match scan_out* [$next getName]]} {
      break
    }
    lappend flops $next
    set net [pin_net $next QN]
  }
  set clock [expr {$chain < $core_chains ? $::env(SCAN_CORE_CLOCK) : $::env(SCAN_APB_CLOCK)}]
  puts $chain_report [format "%-6s %-6s %7d  %s / %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $chain_report

# PLACEMENT
# The select drivers start at the register. The decode starts at the centre of the cells it connects
# to, in two passes, so that its NOR gates settle between the address registers and the AND gate.
proc centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$peer getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$count == 0} {
    stop_flow "new cell [$inst getName] has no placed neighbour"
  }
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

foreach inst $added {
  if {[lsearch -exact $done_cells $inst] < 0} {
    $inst setLocation {*}[$select getLocation]
    $inst setPlacementStatus PLACED
  }
}
foreach pass {1 2} {
  foreach inst $done_cells {
    $inst setLocation {*}[centre $inst]
    $inst setPlacementStatus PLACED
  }
}

# LEGALISATION AND ROUTING
# Fill is taken out around each changed cell, the other cells are locked, and legalisation moves only
# the new cells, into the nearest free sites. Only the nets whose pins changed lose their wires: the
# global router plans them around the untouched wires, and the detailed router routes them and repairs
# what they disturb.
set removed_fill {}

proc clear_fill {cells widths rows} {
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set left [expr {$x - $widths * $width}]
    set right [expr {$x + ($widths + 1) * $width}]
    set bottom [expr {$y - $rows * $::row_height}]
    set top [expr {$y + ($rows + 1) * $::row_height}]
    foreach fill [$::block getInsts] {
      if {![string match FILLER* [[$fill getMaster] getName]]} {
        continue
      }
      set box [$fill getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        if {![string match ECO2_FILL_* [$fill getName]]} {
          lappend ::removed_fill [$fill getName]
        }
        odb::dbInst_destroy $fill
      }
    }
  }
}

proc legalise_and_route {cells nets step} {
  clear_fill $cells 1 1
  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix ECO2_FILL_${step}_ [list {*}$::env(FILL_CELLS)]
  global_connect

  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    if {[lsearch -exact $::rerouted $net] < 0} {
      lappend ::rerouted $net
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/eco2_drc.rpt -verbose 1

  # Extraction drops the router's patches, so the database and the DEF are written first.
  save_stage 6_final
  return [llength [regexp -all -inline -line {^violation type} [read [open $::reports/eco2_drc.rpt]]]]
}

set rerouted {}
set violations [legalise_and_route $added $touched_nets place]
source tools/pnr_extract.tcl
step_figures place

# TIMING REPAIR
# Repair may add buffers on any net and resize any cell within its footprint, so that no cell of the
# base moves, and it leaves the clock tree alone. Each round is legalised and routed as above.
proc eco_slacks {} {
  set setup 1e9
  set hold 1e9
  foreach item $::scenes {
    set scene [get_scenes [join $item _]]
    set setup [expr {min($setup, [sta::worst_slack -max -scene $scene])}]
    set hold [expr {min($hold, [sta::worst_slack -min -scene $scene] - $::env(ECO_HOLD_MARGIN))}]
  }
  return [list $setup $hold]
}

set resized [dict create]
lassign [eco_slacks] setup hold
set rounds 0
while {($setup < $::env(REPAIR_SETUP_MARGIN) || $hold < 0) && $rounds < $::env(ECO_ROUNDS)} {
  incr rounds
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before $inst [[$inst getMaster] getName]
  }
  global_route -start_incremental
  source tools/pnr_eco_repair.tcl

  set changed {}
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
      lappend added $inst
      lappend changed $inst
    } elseif {[dict get $before $inst] ne [[$inst getMaster] getName]} {
      if {[lsearch -exact $added $inst] < 0 && ![dict exists $resized $inst]} {
        dict set resized $inst [dict get $before $inst]
      }
      lappend changed $inst
    }
  }
  clear_fill $changed 8 3
  # Extraction took the router's patches off the nets routed in the rounds before, so they are
  # routed again with the changed cells' nets and the database is written before the next extraction.
  set violations [legalise_and_route $changed $rerouted repair$rounds]
  source tools/pnr_extract.tcl
  step_figures repair$rounds
  lassign [eco_slacks] setup hold
}

# CHECKS
check_placement -verbose
source flow/check_macros.tcl
set cells_on_rails 1
source flow/check_supply.tcl

# OUTPUTS
save_netlist 6_final

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set cell_gds {}
foreach vt $::env(FLOW_VT) {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach macro $::env(FLOW_MACROS) {
  lappend lef_files $platform/lef/$macro.lef
}
exec klayout -zz -r flow/def_to_gds.py -rd def_file=$results/6_final.def -rd gds_file=$results/6_final.gds \
  -rd tech_file=$platform/KLayout/asap7.lyt -rd lef_files=$lef_files -rd cell_gds=$cell_gds >@ stdout 2>@ stderr

write_spef $results/eco2.spef

# REPORT
set counts [dict create]
foreach inst $added {
  dict incr counts [[$inst getMaster] getName]
}
set report [open $reports/eco2.txt w]
puts $report "cells added: [llength $added]"
dict for {master count} $counts {
  puts $report [format "  %-24s %d" $master $count]
}
puts $report "cells resized: [dict size $resized]"
puts $report "fill removed: [llength $removed_fill]"
puts $report "nets rerouted: [llength $rerouted]"
puts $report "repair rounds: $rounds"
puts $report "router violations: $violations"
puts $report ""
puts $report "select loads given their own driver"
foreach line $select_lines {
  puts $report "  $line"
}
puts $report ""
puts $report "step     setup(ps)  hold(ps) leak(mW)  SLVT%    cells"
puts $report [join $step_lines "\n"]
puts $report ""
puts $report "before"
puts $report $base_scenes
puts $report ""
puts $report "after"
puts $report [scene_lines]
puts $report ""
puts $report "added cells"
foreach inst $added {
  puts $report "  [$inst getName] [[$inst getMaster] getName] [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]"
}
puts $report "resized cells"
dict for {inst master} $resized {
  puts $report "  [$inst getName] $master -> [[$inst getMaster] getName]"
}
close $report
puts [read [open $reports/eco2.txt]]

set names [open $reports/eco2_cells.txt w]
foreach inst $added {
  puts $names [$inst getName]
}
close $names
if {$violations > 0} {
  stop_flow "the ECO route leaves $violations violations"
}
