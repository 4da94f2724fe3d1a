set design $::env(FLOW_DESIGN)

# TIMING VIEW
read_liberty $::env(CHECK_LIBERTY)

# FIGURES
set cell [lindex [get_lib_cells */$design] 0]
set figures [open $::env(CHECK_OUT) w]
puts $figures "library [[$cell liberty_library] name]"

set directions [dict create]
set clocks {}
foreach pin [get_lib_pins */$design/*] {
  if {[$pin is_bus] || [$pin is_bundle]} {
    continue
  }
  dict incr directions [get_property $pin direction]
  if {[get_property $pin is_clock]} {
    lappend clocks [get_property $pin name]
  }
}
puts $figures "pins [tcl::mathop::+ {*}[dict values $directions]]"
dict for {direction count} $directions {
  puts $figures "direction $direction $count"
}
puts $figures "clocks [lsort $clocks]"

set roles [dict create]
foreach arcs [$cell timing_arc_sets] {
  dict incr roles [string map {{ } _} [$arcs role]]
}
puts $figures "arc_sets [llength [$cell timing_arc_sets]]"
dict for {role count} $roles {
  puts $figures "arc_role $role $count"
}
close $figures
