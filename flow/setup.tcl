set platform $::env(FLOW_PLATFORM)
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

source flow/common.tcl

# Floorplan sizing and the scan swap both need to know which flop becomes which scan flop.
proc scan_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    return ""
  }
  foreach pattern $::env(SCAN_SYNC_PATTERNS) {
    if {[string match $pattern [$inst getName]]} {
      return ""
    }
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

# LIBERTY AT SS
foreach file [corner_liberty ss] {
  read_liberty $file
}

# DESIGN
if {$previous_stage eq ""} {
  foreach file [layout_lefs] {
    read_lef $file
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_DESIGN)
} else {
  read_db $results/$previous_stage.odb
}
set block [ord::get_db_block]

# CONSTRAINTS
# A constraint whose objects are missing is only a warning in the timer, so the flow stops on it here.
tee -variable sdc_messages "read_sdc $::env(FLOW_SDC)"
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $sdc_messages]
if {$unmatched > 0} {
  stop_flow "$unmatched constraint messages about objects that match nothing in $::env(FLOW_SDC)"
}

# WIRES AND CELLS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(FLOW_DONT_USE)
