set_thread_count $::env(FLOW_THREADS)
read_db $::env(PROBE_IN)
set block [ord::get_db_block]

# FIRST MACRO BY NAME
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend names [$inst getName]
  }
}
set macro [$block findInst [lindex [lsort -dictionary $names] 0]]

# TURN IN PLACE
# A fixed instance refuses a new orientation, and the turn is made about its origin. The macro
# is therefore released, turned, put back on its old corner and fixed again, so that the
# orientation is its only fault.
set status [$macro getPlacementStatus]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation {*}$location
$macro setPlacementStatus $status
puts "Turned [$macro getName] to R180 at $location"

write_db $::env(PROBE_OUT)
