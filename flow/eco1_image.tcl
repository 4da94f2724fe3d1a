set results $::env(FLOW_RESULTS)
set picture $::env(FLOW_IMAGE_FILE)

# LAYOUT FROM DEF
source flow/common.tcl
foreach file [layout_lefs] {
  read_lef $file
}
read_def $results/6_final.def
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# ECO CELLS
# The picture covers the added cells with a margin, and shows them highlighted over the base.
set cell_list eco1_cells.txt
if {[info exists ::env(ECO_CELLS)]} {
  set cell_list $::env(ECO_CELLS)
}
set names [split [string trim [read [open $results/reports/$cell_list]]] "\n"]
set left 1e9
set bottom 1e9
set right -1e9
set top -1e9
foreach name $names {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin] / $dbu)}]
  set bottom [expr {min($bottom, [$box yMin] / $dbu)}]
  set right [expr {max($right, [$box xMax] / $dbu)}]
  set top [expr {max($top, [$box yMax] / $dbu)}]
  select -type Inst -name [string map {\\ "" [ * ] *} $name] -highlight 0
}
set margin 6.0

# PICTURE
# Wires and the supply mesh would hide the cells, so only the new cells' own nets are drawn.
foreach name $names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
      select -type Net -name [string map {\\ "" [ * ] *} [$net getName]] -highlight 1
    }
  }
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -resolution 0.04 -area [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
  [expr {$right + $margin}] [expr {$top + $margin}]] [file normalize $picture]
