set platform $::env(FLOW_PLATFORM)

# LIBRARIES AT SS
source [file join [file dirname [info script]] .. flow common.tcl]
foreach file [corner_liberty ss] {
  read_liberty $file
}

# LAYOUT
foreach file [layout_lefs] {
  read_lef $file
}
read_def $::env(CHECK_DEF)

# CONSTRAINTS
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc $::env(CHECK_SDC)

# PARASITICS
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ACTIVITY
read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)
puts "leaf pins [llength [get_pins -hierarchical *]]"
report_power -digits 6
