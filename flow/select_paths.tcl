# LIBRARIES OF ONE CORNER
source flow/common.tcl
set corner $::env(SELECT_CORNER)
foreach file [corner_liberty $corner] {
  read_liberty $file
}

# LAYOUT AND SIGN-OFF PARASITICS
foreach file [layout_lefs] {
  read_lef $file
}
read_def $::env(SELECT_DEF)
read_spef $::env(SELECT_SPEF)

# PATHS FROM THE BIST SELECT
# One mode a session, because a second read_sdc would add to the first mode's constraints. Setup is
# read at SS and hold at FF.
set mode $::env(SELECT_MODE)
set ::clock_tree_built 1
read_sdc [string map [list func $mode] $::env(FLOW_SDC)]
set select [get_pins {u_mbist.state[1]*/QN}]
if {[llength $select] != 1} {
  error "the BIST select register's QN pin is not found once"
}
set delay [expr {$corner eq "ff" ? "min" : "max"}]
set check [expr {$corner eq "ff" ? "hold" : "setup"}]

set paths [find_timing_paths -from $select -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  error "no path starts at the BIST select in mode $mode"
}
set worst [lindex $paths 0]
set failing 0
foreach path $paths {
  if {[get_property $path slack] < 0} {
    incr failing
  }
}

set line [format "%-6s %-3s %-5s %9.1f %9d %9d  %s" $mode [string toupper $corner] $check \
  [get_property $worst slack] [llength $paths] $failing [get_full_name [get_property $worst endpoint]]]
set report [open $::env(SELECT_REPORT) a]
puts $report $line
close $report
puts $line
report_checks -from $select -path_delay $delay -fields {fanout cap slew}
