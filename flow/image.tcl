set results $::env(FLOW_RESULTS)
set stage [expr {[info exists ::env(FLOW_IMAGE_STAGE)] ? $::env(FLOW_IMAGE_STAGE) : "3_place"}]
set resolution [expr {[info exists ::env(FLOW_IMAGE_RESOLUTION)] ? $::env(FLOW_IMAGE_RESOLUTION) : 0.1}]
set picture [expr {[info exists ::env(FLOW_IMAGE_FILE)] ? $::env(FLOW_IMAGE_FILE) : "$results/[string map {3_place place} $stage].png"}]

# LAYOUT FROM DEF
# OpenROAD can't read the placer's database, so the picture is drawn from the DEF.
source flow/common.tcl
foreach file [layout_lefs] {
  read_lef $file
}
read_def $results/$stage.def

# PICTURE
# The supply mesh up to M9 would hide the cells.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Blockages/Placement" visible true
# Without -area an offscreen session has no window size to draw into.
set die [[ord::get_db_block] getDieArea]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution $resolution -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
  [file normalize $picture]
