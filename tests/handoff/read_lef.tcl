set platform $::env(FLOW_PLATFORM)
set design $::env(FLOW_DESIGN)

# ABSTRACT
read_lef [lindex [glob $platform/lef/asap7_tech_*.lef] 0]
read_lef $::env(CHECK_LEF)

# FIGURES
proc layer_name {box} {
  if {[$box isVia]} {
    return via
  }
  return [[$box getTechLayer] getName]
}

set master [[ord::get_db] findMaster $design]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set figures [open $::env(CHECK_OUT) w]
puts $figures "class [$master getType]"
puts $figures "width [expr {[$master getWidth] / $dbu}]"
puts $figures "height [expr {[$master getHeight] / $dbu}]"

set kinds [dict create]
set layers [dict create]
set sides [dict create]
set width [$master getWidth]
set height [$master getHeight]
foreach terminal [$master getMTerms] {
  set kind [$terminal getSigType]
  dict incr kinds $kind
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      dict incr layers "$kind [layer_name $box]"
    }
  }

  # Signal pins by the edge that their shapes lie nearest to
  if {$kind eq "SIGNAL"} {
    set box [$terminal getBBox]
    set gaps [list west [$box xMin] east [expr {$width - [$box xMax]}] \
      south [$box yMin] north [expr {$height - [$box yMax]}]]
    dict incr sides [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  }
}
puts $figures "pins [llength [$master getMTerms]]"
dict for {kind count} $kinds {
  puts $figures "pin_type $kind $count"
}
dict for {side count} $sides {
  puts $figures "pin_side $side $count"
}
dict for {layer count} $layers {
  puts $figures "pin_shapes $layer $count"
}

set obstructions [dict create]
foreach box [$master getObstructions] {
  dict incr obstructions [layer_name $box]
}
puts $figures "obstructions [llength [$master getObstructions]]"
dict for {layer count} $obstructions {
  puts $figures "obstruction_shapes $layer $count"
}
close $figures
