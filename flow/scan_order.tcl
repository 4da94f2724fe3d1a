# CHAIN ORDER BY CLOCK ARRIVAL
# Chains stitched before the tree step onto later leaf clocks, and each such step costs hold
# cells in shift. Each chain is therefore taken leaf net by leaf net, latest clock first,
# nearest neighbour within a leaf. Head and tail both count as port registers in the skew
# check, so both are taken from the chain's earliest leaf, which lies nearest the lane trees.

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc flop_centre {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hop_length {flops} {
  set length 0
  set previous ""
  foreach flop $flops {
    lassign [flop_centre $flop] x y
    if {$previous ne ""} {
      lassign $previous px py
      incr length [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return $length
}

# The largest step onto a later clock, and the number of steps that land later than 2 ps.
proc late_steps {flops} {
  set worst 0.0
  set count 0
  set previous ""
  foreach flop $flops {
    set clock [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
    if {$previous ne ""} {
      set step [expr {$clock - $previous}]
      set worst [expr {max($worst, $step)}]
      if {$step > 2.0} {
        incr count
      }
    }
    set previous $clock
  }
  return [list $worst $count]
}

# CHAINS AS STITCHED
set scan_chains {}
for {set index 0} {[set out_buffer [$block findInst scan_out_buffer_$index]] ne "NULL"} {incr index} {
  set flops {}
  set flop [scan_driver [[$out_buffer findITerm A] getNet]]
  while {$flop ne "" && [string match SDFH* [[$flop getMaster] getName]]} {
    set flops [linsert $flops 0 $flop]
    set flop [scan_driver [[$flop findITerm SI] getNet]]
  }
  if {[llength $flops] == 0} {
    stop_flow "scan chain $index has no flops behind scan_out_buffer_$index"
  }
  lappend scan_chains [list $index $out_buffer [[[lindex $flops 0] findITerm SI] getNet] $flops]
}
if {[llength $scan_chains] != $::env(SCAN_CORE_CHAINS) + 1} {
  stop_flow "found [llength $scan_chains] scan chains, expected [expr {$::env(SCAN_CORE_CHAINS) + 1}]"
}

# REORDER
set order_lines {}
foreach chain $scan_chains {
  lassign $chain index out_buffer head_net flops
  set length_before [hop_length $flops]
  lassign [late_steps $flops] worst_before count_before

  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set keyed {}
  dict for {net members} $leaves {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }

  set keyed [lsort -real -decreasing -index 0 $keyed]
  lassign [flop_centre [lindex $flops 0]] last_x last_y

  # HEAD
  set head_leaf [expr {[llength $keyed] - 1}]
  if {[llength [lindex $keyed $head_leaf 1]] == 1 && $head_leaf > 0} {
    incr head_leaf -1
  }
  set members [lindex $keyed $head_leaf 1]
  set best 0
  set best_distance ""
  foreach flop $members position [lsearch -all $members *] {
    lassign [flop_centre $flop] x y
    set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  set head [lindex $members $best]
  lset keyed $head_leaf 1 [lreplace $members $best $best]
  set ordered [list $head]
  lassign [flop_centre $head] last_x last_y

  foreach item $keyed {
    set left [lindex $item 1]
    while {[llength $left] > 0} {
      set best 0
      set best_distance ""
      foreach flop $left position [lsearch -all $left *] {
        lassign [flop_centre $flop] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $flop
      lassign [flop_centre $flop] last_x last_y
    }
  }

  set previous $head_net
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$out_buffer findITerm A] connect $previous

  if {[llength $ordered] != [llength $flops]} {
    stop_flow "scan chain $index has [llength $ordered] flops after ordering, [llength $flops] before"
  }
  lassign [late_steps $ordered] worst_after count_after
  set head_clock [get_property [get_pins "[[lindex $ordered 0] getName]/CLK"] arrival_max_rise]
  set tail_clock [get_property [get_pins "[[lindex $ordered end] getName]/CLK"] arrival_max_rise]
  lappend order_lines [format "%-6d %6d %6d %9.1f %9.1f %8.1f %8.1f %6d %6d %7.1f %7.1f" $index [llength $ordered] [dict size $leaves] \
    [expr {$length_before / $dbu}] [expr {[hop_length $ordered] / $dbu}] $worst_before $worst_after $count_before $count_after \
    $head_clock $tail_clock]
}

set report [open $reports/scan_order.txt w]
puts $report "SS, placement parasitics. Wire is the sum of Manhattan steps (um); late steps land more than 2 ps later than they leave."
puts $report "Head and tail are the clock arrivals (ps) of the chain's first and last flop, its two port registers."
puts $report ""
puts $report [format "%-6s %6s %6s %9s %9s %8s %8s %6s %6s %7s %7s" chain flops leaves "wire was" "wire now" \
  "worst was" "worst now" "late was" "late now" head tail]
puts $report [join $order_lines "\n"]
close $report
puts [read [open $reports/scan_order.txt]]
