set_thread_count $::env(FLOW_THREADS)
read_db $::env(PROBE_IN)
set block [ord::get_db_block]

# FIRST FLOP OUTSIDE THE SYNCHRONISERS
set flop ""
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size]} {
    continue
  }
  set synchroniser 0
  foreach pattern $::env(SCAN_SYNC_PATTERNS) {
    if {[string match $pattern [$inst getName]]} {
      set synchroniser 1
    }
  }
  if {!$synchroniser} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no flop outside the synchronisers"
}

# NEGATIVE-EDGE FLOP
# It has the same pins as the flop it replaces, and no scan twin.
set master [[ord::get_db] findMaster DFFLQN$size]
if {![$flop swapMaster $master]} {
  error "[$flop getName] refused [$master getName]"
}
puts "Swapped [$flop getName] to [$master getName]"

write_db $::env(PROBE_OUT)
