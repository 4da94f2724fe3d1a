set previous_stage 6_final
source flow/setup_scenes.tcl
source tools/pnr_extract.tcl
set_scene [lindex $::env(FLOW_MODES) 0]_ff

# ROOT GATE OF EVERY REGISTER
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc root_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  set root free
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[string match $::env(CTS_ROOT_GATES) [$driver getName]]} {
      set root [$driver getName]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $root
}

# HOLD CELLS AND THEIR ENDPOINTS
# A hold cell is a buffer named by the repair. Its chain is followed to the pins that the last
# cell of the chain drives, and each such pin is an endpoint held by that chain.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_cells $inst
  }
}
proc is_hold {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc chain_end_pins {inst} {
  set pins {}
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set cell [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set net [[$cell findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
      lappend pins [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend todo $load
      } else {
        lappend pins [list pin $iterm]
      }
    }
  }
  return $pins
}

# Cells are counted once, by the class of the first endpoint that their chain reaches.
set classes {scan_shift macro_input input_port output_port between_gates same_gate}
set counts [dict create]
set endpoints [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set endpoints $class 0
}
set seen [dict create]
foreach cell $hold_cells {
  set pins [chain_end_pins $cell]
  set class same_gate
  if {[llength $pins] > 0} {
    lassign [lindex $pins 0] kind pin
    if {$kind eq "port"} {
      set class output_port
      if {![dict exists $seen $pin]} {
        dict set seen $pin 1
        dict incr endpoints $class
      }
    } else {
      set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      set path [lindex [find_timing_paths -path_delay min -through [get_pins $pin_name]] 0]
      if {$path eq ""} {
        stop_flow "no hold path runs through $pin_name, which a hold cell drives"
      }
      set start_name [get_full_name [get_property $path startpoint]]
      set end_name [get_full_name [get_property $path endpoint]]
      set pin_name $end_name
      set capture [$block findInst [file dirname $end_name]]
      if {[get_ports -quiet $end_name] ne ""} {
        set class output_port
      } elseif {$capture eq "NULL"} {
        stop_flow "endpoint $end_name is neither a port nor a pin of a placed cell"
      } elseif {[[$capture getMaster] isBlock]} {
        set class macro_input
      } elseif {[file tail $end_name] eq "SI"} {
        set class scan_shift
      } elseif {[get_ports -quiet $start_name] ne ""} {
        set class input_port
      } else {
        set launch [$block findInst [file dirname $start_name]]
        if {$launch ne "NULL" && [root_gate $launch] ne [root_gate $capture]} {
          set class between_gates
        }
      }
      if {![dict exists $seen $pin_name]} {
        dict set seen $pin_name 1
        dict incr endpoints $class
      }
    }
  }
  dict incr counts $class
}

# AREA AND LEAKAGE OF THE HOLD CELLS
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set area 0.0
foreach cell $hold_cells {
  set master [$cell getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set logic_cells 0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr logic_cells
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set_scene [lindex $::env(FLOW_MODES) 0]_ss
set ::hold_names [lmap cell $hold_cells {$cell getName}]
report_power -scene [lindex $::env(FLOW_MODES) 0]_ss -instances [get_cells $::hold_names] > $reports/hold_power.txt
set power_text [read [open $reports/hold_power.txt]]
set hold_leakage 0.0
set rows 0
foreach {line leakage} [regexp -all -inline -line {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+hold\d+$} $power_text] {
  set hold_leakage [expr {$hold_leakage + $leakage}]
  incr rows
}
if {$rows != [llength $hold_cells]} {
  stop_flow "the power report lists $rows of [llength $hold_cells] hold cells"
}

set report [open $reports/hold_cells.txt w]
puts $report "hold cells in the final layout, by the class of the endpoint that each chain reaches"
puts $report ""
puts $report [format "%-14s %6s %9s" class cells endpoints]
foreach class $classes {
  puts $report [format "%-14s %6d %9d" $class [dict get $counts $class] [dict get $endpoints $class]]
}
puts $report [format "%-14s %6d %9d" total [llength $hold_cells] [dict size $seen]]
puts $report ""
puts $report [format "logic cells %d, of which hold cells %.1f%%" $logic_cells [expr {100.0 * [llength $hold_cells] / $logic_cells}]]
puts $report [format "hold cell area %.1f um2 of %.1f um2 logic area" $area $logic_area]
puts $report [format "hold cell leakage at SS %.4f mW" [expr {$hold_leakage * 1e3}]]
close $report
puts [read [open $reports/hold_cells.txt]]
