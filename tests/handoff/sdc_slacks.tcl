set platform $::env(FLOW_PLATFORM)
set design $::env(FLOW_DESIGN)
set side $::env(CHECK_SIDE)
set tag [string toupper $::env(CHECK_CORNER)]

# CELLS AND MACROS
read_lef [lindex [glob $platform/lef/asap7_tech_*.lef] 0]
foreach vt $::env(FLOW_VT) {
  read_lef [lindex [glob $platform/lef/asap7sc7p5t_28_${vt}_*.lef] 0]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*]] 0]
  }
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

# BLOCK
read_verilog $::env(CHECK_NETLIST)
link_design $design
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# The committed constraints measure the port budgets on the built tree, so they are told that
# it exists. The generated file must stand without that.
if {$::env(CHECK_SOURCE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)

# SLACK
set figures [open $::env(CHECK_OUT) w]
puts $figures "worst [sta::worst_slack -$side]"
puts $figures "total [sta::total_negative_slack -$side]"
foreach port [concat [all_inputs] [all_outputs]] {
  puts $figures "port [get_full_name $port] [get_property $port slack_$side]"
}
close $figures
