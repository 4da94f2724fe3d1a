set previous_stage 3_place
source flow/setup.tcl
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set reports $results/reports

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own next to its pin. Clock inputs are left
# to the tree, and ports held by case analysis are left out.
buffer_ports -inputs -outputs

# Any input that still drives logic without a buffer of its own gets one here. Inputs that
# drive nothing (the ignored address and fill bits) are left as they are.
set port_buffer [lindex [get_lib_cells BUFx4_ASAP7_75t_L] 0]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] in {clk pclk}} {
    continue
  }
  set loads [[$port getNet] getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1} {
    set load_master [[[lindex $loads 0] getInst] getMaster]
    if {[string match BUF* [$load_master getName]]} {
      continue
    }
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$port getName] _]
  insert_buffer -buffer_cell $port_buffer -net [[$port getNet] getName] -buffer_name input_${name}_buffer \
    -net_name input_${name}
}

# Repair must not hang new loads on a port net beside its buffer, as it did on presetn, so
# the nets between the input pins and their buffers are left alone from here on.
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "INPUT" && [$port getName] ni {clk pclk}} {
    set_dont_touch [get_nets [[$port getNet] getName]]
  }
}

# ROOT GATE CLUSTER
# The root gates stand together in the middle of the logic area, so that the trunk from the
# west pin reaches all of them at one time. The lane gates form the north row, in lane
# order from west to east, because their enables come from the north pins.
set lane_gates {}
set other_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match $::env(CTS_ROOT_GATES) $name]} {
    continue
  }
  if {[regexp {g_lane_gate\\?\[(\d+)\\?\]} $name -> lane]} {
    lappend lane_gates [list $lane $inst]
  } else {
    lappend other_gates [list $name $inst]
  }
}
set lane_gates [lmap item [lsort -integer -index 0 $lane_gates] {lindex $item 1}]
set other_gates [lmap item [lsort -index 0 $other_gates] {lindex $item 1}]
if {[llength $lane_gates] != 4 || [llength $other_gates] != 3} {
  stop_flow "expected 4 lane and 3 other root gates, found [llength $lane_gates] and [llength $other_gates]"
}
set root_gates [concat $lane_gates $other_gates]

set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set logic_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set logic_bottom [expr {max($logic_bottom, [[$inst getBBox] yMax])}]
  }
}
set logic_bottom [expr {$logic_bottom + round($::env(MACRO_HALO_TOP) * $dbu)}]
set cluster_x [expr {([$die xMin] + [$die xMax]) / 2}]
set cluster_y [expr {($logic_bottom + [$core yMax]) / 2}]
set gate_pitch [expr {[[[lindex $root_gates 0] getMaster] getWidth] + $::env(CTS_ROOT_GATE_GAP) * $site_width}]

proc place_gate_row {gates y} {
  set x [expr {$::cluster_x - [llength $gates] * $::gate_pitch / 2}]
  foreach gate $gates {
    set x_site [expr {[$::core xMin] + round(double($x - [$::core xMin]) / $::site_width) * $::site_width}]
    set y_row [expr {[$::core yMin] + round(double($y - [$::core yMin]) / $::row_height) * $::row_height}]
    $gate setPlacementStatus PLACED
    $gate setLocation $x_site $y_row
    incr x $::gate_pitch
  }
}
place_gate_row $lane_gates [expr {$cluster_y + $row_height}]
place_gate_row $other_gates [expr {$cluster_y - $row_height}]
detailed_placement
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
}

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own and clock them far ahead of
# their registers. Their clock pins come off the clock before the tree is built, and are
# hung on the tree of their bank's request registers afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm $::env(CTS_MACRO_CLOCK_PIN)]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      stop_flow "macro [$inst getName] has no clocked pin $::env(CTS_MACRO_CLOCK_PIN)"
    }
    $clock_pin disconnect
    lappend macros $inst
  }
}

# CLOCK TREE
source tools/pnr_clock_tree.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCKS ON THE BANK TREES
# Each macro gets a clock buffer of its own, so that the long wire to the macro loads no
# trunk of the tree. The buffer is tried on every net above the bank's request registers,
# beside that net's driver, beside the macro and halfway between, and the choice that clocks
# the macro nearest the chosen lead ahead of those registers is kept. That lead covers most
# of the macro's hold time.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set lead_target $::env(CTS_MACRO_LEAD)
set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set macro_lines {}
foreach macro $macros index [lsearch -all $macros *] {
  if {![regexp {^(g_bank\\?\[\d+\\?\]\.u_bank_request)\.} [$macro getName] -> bank]} {
    stop_flow "macro [$macro getName] belongs to no bank request unit"
  }
  set register_pins {}
  set leaf_nets {}
  foreach inst [$block getInsts] {
    if {[string first "$bank." [$inst getName]] != 0 || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    lappend register_pins [pin_name $clock_pin]
    set net [$clock_pin getNet]
    if {$net ni $leaf_nets} {
      lappend leaf_nets $net
    }
  }
  if {[llength $register_pins] == 0} {
    stop_flow "no request registers found for [$macro getName]"
  }

  # Every net above the leaves, up to the root gate, is a candidate.
  set candidates {}
  foreach net $leaf_nets {
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [clock_driver $net]
      if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL" || [lsearch -exact $candidates $net] >= 0} {
        break
      }
      lappend candidates $net
    }
  }

  set clock_pin [$macro findITerm $::env(CTS_MACRO_CLOCK_PIN)]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block macro_clock_$index]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net
  set buffer_input [$buffer findITerm A]

  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set best ""
  set best_miss 1e9
  foreach net $candidates {
    $buffer_input connect $net
    lassign [[[clock_driver $net] getInst] getLocation] driver_x driver_y
    foreach share {0.0 0.5 1.0} {
      $buffer setLocation [expr {round($driver_x + $share * ($pin_x - $driver_x))}] \
        [expr {round($driver_y + $share * ($logic_bottom - $driver_y))}]
      estimate_parasitics -placement
      set lead [expr {[mean_arrival $register_pins] - [arrival [pin_name $clock_pin]]}]
      # A lead short of the target costs hold buffers, a longer one only setup slack of stage B.
      set miss [expr {$lead < $lead_target ? 2.0 * ($lead_target - $lead) : $lead - $lead_target}]
      if {$miss < $best_miss} {
        set best [list $net [$buffer getLocation]]
        set best_miss $miss
      }
    }
  }
  if {$best eq ""} {
    stop_flow "no clock net found above the request registers of [$macro getName]"
  }
  lassign $best best location
  $buffer_input connect $best
  $buffer setLocation {*}$location
  lappend macro_lines [list [$macro getName] [$best getName] $register_pins]
}
detailed_placement
estimate_parasitics -placement

# SCAN ORDER
source flow/scan_order.tcl
estimate_parasitics -placement

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
tee -variable sdc_messages "read_sdc $::env(FLOW_SDC)"
if {[regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $sdc_messages] > 0} {
  stop_flow "constraints match nothing after the clock tree"
}

# CHECKS
check_placement -verbose
source flow/check_macros.tcl
set cells_on_rails 1
source flow/check_supply.tcl
source flow/check_endpoints.tcl

# TREE REPORT
# Insertion is counted from the clock port and from the clock pin of each root gate, over
# the registers that the gate reaches through buffers and flop-level gates.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [pin_name $iterm]
      }
    }
  }
  return $sinks
}

set tree_lines {}
foreach gate $root_gates {
  set gate_arrival [arrival "[$gate getName]/CLK"]
  set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
  set arrivals [lmap pin $sinks {arrival $pin}]
  set slack [get_property [get_pins "[$gate getName]/ENA"] slack_max]
  lappend tree_lines [format "%-48s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" [$gate getName] [llength $sinks] $gate_arrival \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - $gate_arrival}] $slack]
}

set report [open $reports/cts_tree.txt w]
puts $report "SS, placement parasitics, late arrivals (ps)"
puts $report ""
puts $report [format "%-48s %6s %8s %8s %8s %8s %8s" "root gate" sinks "at gate" "first" "last" "below" "gating"]
puts $report [join $tree_lines "\n"]
puts $report ""
puts $report [format "%-52s %-28s %9s %9s %6s" macro "clock net" "registers" "macro" "lead"]
foreach line $macro_lines {
  lassign $line macro net register_pins
  set register_arrival [mean_arrival $register_pins]
  set macro_arrival [arrival "$macro/$::env(CTS_MACRO_CLOCK_PIN)"]
  puts $report [format "%-52s %-28s %9.1f %9.1f %6.1f" $macro $net $register_arrival $macro_arrival \
    [expr {$register_arrival - $macro_arrival}]]
}
close $report
puts [read [open $reports/cts_tree.txt]]
report_clock_latency > $reports/cts_latency.txt
report_clock_skew >> $reports/cts_latency.txt

save_stage 4_1_cts
