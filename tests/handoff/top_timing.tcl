set platform $::env(FLOW_PLATFORM)
set side $::env(CHECK_SIDE)
set tag [string toupper $::env(CHECK_CORNER)]

# TOP REGISTERS AND THE BLOCK
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${tag}_nldm_*]] 0]
read_liberty $::env(CHECK_LIBERTY)
read_verilog tests/cases/handoff_top.v
link_design acu_handoff_top
read_sdc tests/cases/handoff_top.sdc

# SLACK AT THE BLOCK PINS
set figures [open $::env(CHECK_OUT) w]
puts $figures "worst [sta::worst_slack -$side]"
foreach name {req_valid[0] req_addr[0] walk_fill_valid apb_psel verdict_valid[0] req_ready[0] walk_req_valid
  apb_prdata[0] req_valid[1] req_addr[52] walk_fill_data[63] verdict_valid[1] req_ready[1] walk_req_data[0]} {
  puts $figures "pin $name [get_property [get_pins u_block/$name] slack_$side]"
}
report_checks -path_delay $side -through [get_pins {u_block/req_addr[0]}] -format full_clock_expanded
report_checks -path_delay $side -through [get_pins {u_block/verdict_valid[0]}] -format full_clock_expanded

# CLOCK TO OUTPUT
foreach {clock name} {clk verdict_valid[0] clk walk_req_valid pclk apb_prdata[0]} {
  sta::redirect_string_begin
  report_edges -from [get_pins u_block/$clock] -to [get_pins u_block/$name]
  set text [sta::redirect_string_end]
  puts $text
  set times {}
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+ -> \S+\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      lappend times $early $late
    }
  }
  puts $figures "clock_to_output $name [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]"
}
close $figures
