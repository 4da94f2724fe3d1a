set views $::env(FLOW_RESULTS)/views
set design $::env(FLOW_DESIGN)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# CELLS AND MACROS OF ONE CORNER
source flow/common.tcl
foreach file [corner_liberty $corner] {
  read_liberty $file
}
foreach file [layout_lefs] {
  read_lef $file
}

# ROUTED BLOCK
# The handed-off netlist and parasitics carry the final clock tree, so the port budgets below
# are measured on it.
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef

# CONSTRAINTS OF THE MODE
set ::clock_tree_built 1
read_sdc [string map [list func $mode] $::env(FLOW_SDC)]
write_sdc -no_timestamp $views/sdc/${mode}_$corner.sdc

# REFERENCE PIN ARRIVALS
# The rising-edge arrivals at this corner of every register that a port delay counts from, in
# this file or in the one of another corner (VIEW_OTHER_SDC).
set files [list $views/sdc/${mode}_$corner.sdc]
if {[info exists ::env(VIEW_OTHER_SDC)]} {
  lappend files $::env(VIEW_OTHER_SDC)
}
set names {}
foreach file $files {
  set handle [open $file]
  foreach {match name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} [read $handle]] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  close $handle
}
set arrivals [open $views/sdc/${mode}_$corner.arrivals w]
foreach name $names {
  set pin [get_pins $name]
  puts $arrivals [join [list $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] "\t"]
}
close $arrivals
