# LIBRARIES AT SS
source flow/common.tcl
foreach file [corner_liberty ss] {
  read_liberty $file
}

# LAYOUT AND SIGN-OFF PARASITICS
foreach file [layout_lefs] {
  read_lef $file
}
read_def $::env(GATE_DEF)
read_spef $::env(GATE_SPEF)

# ROOT GATES
# One mode a session, because a second read_sdc would add to the first mode's constraints.
set mode $::env(GATE_MODE)
set ::clock_tree_built 1
read_sdc [string map [list func $mode] $::env(FLOW_SDC)]
set lines {}
lappend lines "mode $mode, SS, sign-off parasitics (ps)"
lappend lines [format "%-48s %8s %8s %8s %8s  %s" "root gate" clock enable required slack "enable from"]
set gates {}
foreach cell [get_cells -hierarchical $::env(CTS_ROOT_GATES)] {
  if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
    lappend gates [list [get_full_name $cell] $cell]
  }
}
foreach item [lsort -index 0 $gates] {
  lassign $item name cell
  set enable [get_pins -of_objects $cell -filter "name == ENA"]
  set slack [get_property $enable slack_max]
  set clock [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend lines [format "%-48s %8.1f %8s %8s %8s  %s" $name $clock - - - "enable constant in this mode"]
    continue
  }
  set arrival [expr {max([get_property $enable arrival_max_rise], [get_property $enable arrival_max_fall])}]
  set start ""
  foreach path [find_timing_paths -to $enable -path_delay max] {
    set start [get_full_name [get_property $path startpoint]]
  }
  lappend lines [format "%-48s %8.1f %8.1f %8.1f %8.1f  %s" $name $clock $arrival [expr {$arrival + $slack}] \
    $slack $start]
}
lappend lines ""
set report [open $::env(GATE_REPORT) a]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
