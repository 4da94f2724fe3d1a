set previous_stage 6_final
source flow/setup_scenes.tcl

# The base is read from the grade's routed results, and everything is written beside the ECO.
set base_results $results
set results $::env(ECO_RESULTS)
set reports $results/reports
file mkdir $reports
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set base_instances [llength [$block getInsts]]

# BASE TIMING
source tools/pnr_extract.tcl
step_figures base
set base_scenes [scene_lines]

# The router tracks every net that the edits below change from here on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# NETLIST QUERIES
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    stop_flow "no instance $name in the base"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    stop_flow "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc register {name} {
  return [find_inst "u_registers.$name"]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stop_flow "[$inst getName] has no output"
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc is_boundary {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The clock gate that a register's clock comes from, through the tree's buffers.
proc clock_gate {register} {
  set net [pin_net $register CLK]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
}

# Names in the database keep the escapes of the DEF, which patterns here leave out.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc require_gate {register pattern} {
  set gate [clock_gate $register]
  if {$gate eq "" || ![string match $pattern [plain_name $gate]]} {
    stop_flow "[$register getName] is not clocked by $pattern"
  }
  return $gate
}

# NEW CELLS
# Every added cell and net takes the prefix eco1_, so that the records and the frozen check can
# tell them from the base.
set added {}
set added_nets {}
set touched_nets {}
set cell_count 0
set net_count 0
set clone_keys [dict create]

proc new_net {} {
  set name "eco1_net_[incr ::net_count]"
  set net [odb::dbNet_create $::block $name]
  lappend ::added_nets $net
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A gate with the same cell and inputs as one already added is shared rather than repeated.
proc new_gate {master_name inputs {name ""}} {
  set key [list $master_name $inputs]
  if {[dict exists $::clone_keys $key]} {
    return [dict get $::clone_keys $key]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    stop_flow "no cell $master_name"
  }
  if {$name eq ""} {
    set name "eco1_[incr ::cell_count]"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::added $inst
  foreach {pin net} $inputs {
    connect [$inst findITerm $pin] $net
  }
  set output [new_net]
  connect [output_iterm $inst] $output
  dict set ::clone_keys $key $output
  return $output
}

proc new_register {template name} {
  set inst [odb::dbInst_create $::block [$template getMaster] $name]
  lappend ::added $inst
  set output [new_net]
  connect [$inst findITerm QN] $output
  return $inst
}

# BIT-SLICE CLONE
# A new register that behaves as an existing one with some of its sources exchanged takes a copy of
# the gates between those sources and the existing register's D pin. The copy is walked beside a
# sibling register of the same form (CTRL bit 2 beside bit 3): a net that both registers' logic
# reads at the same pin, such as a write enable, is common to the whole group and stays shared,
# even where synthesis let an exchanged source into it behind a select that masks it. Where the
# two structures part, every gate that an exchanged source reaches is copied. Buffers are passed
# through, and timing repair buffers the copy again where it needs to.
proc depends {net sources} {
  if {[dict exists $::depend_memo $net]} {
    return [dict get $::depend_memo $net]
  }
  set result 0
  if {[dict exists $sources $net]} {
    set result 1
  } else {
    set driver [net_driver $net]
    if {$driver ne "" && ![is_boundary [$driver getInst]]} {
      foreach iterm [input_iterms [$driver getInst]] {
        if {[depends [$iterm getNet] $sources]} {
          set result 1
          break
        }
      }
    }
  }
  dict set ::depend_memo $net $result
  return $result
}

proc unbuffered {net} {
  while {$net ne ""} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[lindex [input_iterms [$driver getInst]] 0] getNet]
  }
  return $net
}

proc gate_function {inst} {
  regsub {x[0-9p]+(f)?_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "" function
  return $function
}

proc clone_net {net sibling sources} {
  if {[dict exists $sources $net]} {
    return [dict get $sources $net]
  }
  if {![depends $net $sources]} {
    return $net
  }
  set net [unbuffered $net]
  if {[dict exists $sources $net]} {
    return [dict get $sources $net]
  }
  if {$sibling ne ""} {
    set sibling [unbuffered $sibling]
    if {$sibling eq $net} {
      return $net
    }
  }
  if {[dict exists $::clone_memo $net]} {
    return [dict get $::clone_memo $net]
  }
  set original [[net_driver $net] getInst]
  set partner ""
  if {$sibling ne "" && [net_driver $sibling] ne ""} {
    set partner [[net_driver $sibling] getInst]
    if {[is_boundary $partner] || [gate_function $partner] ne [gate_function $original]} {
      set partner ""
    }
  }
  set inputs {}
  foreach iterm [input_iterms $original] {
    set pin [[$iterm getMTerm] getName]
    set partner_net ""
    if {$partner ne ""} {
      set partner_net [pin_net $partner $pin]
    }
    lappend inputs $pin [clone_net [$iterm getNet] $partner_net $sources]
  }
  set copy [new_gate [[$original getMaster] getName] $inputs]
  dict set ::clone_origin $copy $original
  dict set ::clone_memo $net $copy
  return $copy
}

proc clone_slice {template sources {sibling ""}} {
  set ::depend_memo [dict create]
  set ::clone_memo [dict create]
  set sibling_next [expr {$sibling eq "" ? "" : [pin_net $sibling D]}]
  return [clone_net [pin_net $template D] $sibling_next $sources]
}
set clone_origin [dict create]

# CONTROL BIT 4
# PARITY_IRQ_EN loads, resets and is refused exactly as CTRL bit 3, on the control clock.
set ctrl3 [register {ctrl[3]$_DFFE_PP_}]
require_gate $ctrl3 u_registers.u_control_gate.*
# Names keep the DEF's escapes, as the base's registers do, or the bracket reads as a bus index.
set ctrl4 [new_register $ctrl3 {u_registers.ctrl\[4\]$_DFFE_PP_}]
connect [$ctrl4 findITerm CLK] [pin_net $ctrl3 CLK]
set sources [dict create \
  [pin_net $ctrl3 QN] [pin_net $ctrl4 QN] \
  [pin_net [register {access_wdata[3]$_DFFE_PP_}] QN] [pin_net [register {access_wdata[4]$_DFFE_PP_}] QN]]
connect [$ctrl4 findITerm D] [clone_slice $ctrl3 $sources [register {ctrl[2]$_DFFE_PP_}]]

# PARITY ERROR FLAG
# The flag sets and clears as CMD_DONE does, with the lanes' parity events as its set and bit 10 of
# the STATUS write as its clear. It takes the clock of PARITY_COUNT, whose gate opens for parity
# events, bus execution and reset, because the control clock is stopped when a parity event arrives.
set flag_template [register {cmd_done_flag$_DFFE_PP_}]
require_gate $flag_template u_registers.u_control_gate.*
set parity_count [register {parity_count[0]$_DFFE_PP_}]
require_gate $parity_count {u_registers.g_counter_gate\[4\].*}
set parity_flag [new_register $flag_template {u_registers.parity_error$_DFFE_PP_}]
connect [$parity_flag findITerm CLK] [pin_net $parity_count CLK]

# The lanes' event registers give inverted outputs, so their AND is the inverted OR of the events,
# which is the polarity of the template's set register output. Each lane's event is taken from the
# branch of its buffer tree that starts nearest the flag, to keep the new load off the long wires.
proc nearest_branch {net anchor} {
  set best $net
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[distance [[net_driver $current] getInst] $anchor] < [distance [[net_driver $best] getInst] $anchor]} {
      set best $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend pending [[output_iterm $inst] getNet]
      }
    }
  }
  return $best
}

set event_inputs {}
foreach lane {0 1 2 3} pin {A B C D} {
  set event [pin_net [find_inst "g_lane\[$lane\].u_lane_check.parity_event\$_DFF_P_"] QN]
  lappend event_inputs $pin [nearest_branch $event $flag_template]
}
set no_event [new_gate AND4x1_ASAP7_75t_R $event_inputs]
set sources [dict create \
  [pin_net [find_inst {u_invalidation.cmd_done$_DFF_P_}] QN] $no_event \
  [pin_net $flag_template QN] [pin_net $parity_flag QN] \
  [pin_net [register {access_wdata[5]$_DFFE_PP_}] QN] [pin_net [register {access_wdata[10]$_DFFE_PP_}] QN]]
connect [$parity_flag findITerm D] [clone_slice $flag_template $sources [register {cmd_refused_flag$_DFFE_PP_}]]

# INTERRUPT
# The interrupt register's next state with bit 3 and MBIST_DONE exchanged for bit 4 and the flag is
# the release's causes with the new one in place of the MBIST cause. Its OR with the release's next
# state adds the cause and keeps the reset.
set irq [register {irq_q$_DFF_P_}]
set sources [dict create \
  [pin_net $ctrl3 QN] [pin_net $ctrl4 QN] \
  [pin_net [register {mbist_done_flag$_DFFE_PP_}] QN] [pin_net $parity_flag QN]]
set irq_new_cause [clone_slice $irq $sources]
set irq_next [new_gate OR2x2_ASAP7_75t_R [list A [pin_net $irq D] B $irq_new_cause]]
connect [$irq findITerm D] $irq_next

# READ DATA
# The read data registers load only in the execute cycle, behind a clock gate whose enable is the
# execute state. Bits 4 of CTRL and 10 of STATUS are ORed into their next state. Their read paths
# are among the longest of the block, so where the gate that drives the D pin has a sibling with one
# more AND term, that gate is exchanged for the sibling with the new term there, and no stage is
# added. The exchanged gate is the only kind of base cell that the ECO removes.
set removed_cells {}

proc add_read_bit {register select value} {
  set next [pin_net $register D]
  set driver [[net_driver $next] getInst]
  set master [[$driver getMaster] getName]
  regexp {^([A-Z]+[0-9]*)x[0-9p]+_ASAP7_75t_([A-Z]+)$} $master -> function vt
  set inputs {}
  foreach iterm [input_iterms $driver] {
    lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set term_inputs [list A $select B $::read_access C $value]
  set sibling ""
  switch -- $function {
    AO32 {
      set sibling AO322x2_ASAP7_75t_$vt
      set term [new_gate AND3x1_ASAP7_75t_R $term_inputs]
      lappend inputs C1 $term C2 $term
    }
    AO21 {
      set sibling AO211x2_ASAP7_75t_$vt
      lappend inputs C [new_gate AND3x1_ASAP7_75t_R $term_inputs]
    }
    AO22 {
      set sibling AO221x2_ASAP7_75t_$vt
      lappend inputs C [new_gate AND3x1_ASAP7_75t_R $term_inputs]
    }
    INV {
      set sibling NAND2x1_ASAP7_75t_$vt
      lappend inputs B [new_gate NAND3x1_ASAP7_75t_R $term_inputs]
    }
  }
  if {$sibling eq "" || [llength [$next getITerms]] != 2} {
    set term_inputs [list A1 $select A2 $::read_access A3 $value B $next]
    connect [$register findITerm D] [new_gate AO31x2_ASAP7_75t_R $term_inputs]
    return
  }

  lappend ::removed_cells [list [$driver getName] $master]
  set location [$driver getLocation]
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  set exchanged [odb::dbInst_create $::block [[ord::get_db] findMaster $sibling] "eco1_[incr ::cell_count]"]
  lappend ::added $exchanged
  foreach {pin net} $inputs {
    connect [$exchanged findITerm $pin] $net
  }
  connect [output_iterm $exchanged] $next
  dict set ::anchor_location $exchanged $location
}
set anchor_location [dict create]

set read_high [register {bus_rdata[10]$_DFFE_PP_}]
set read_low [register {bus_rdata[4]$_DFFE_PP_}]
set read_gate [clock_gate $read_high]
if {$read_gate eq "" || [clock_gate $read_low] eq ""} {
  stop_flow "the read data registers have no clock gate"
}
set executing [pin_net $read_gate ENA]
if {[pin_net [clock_gate $read_low] ENA] ne $executing} {
  stop_flow "bits 4 and 10 of the read data have different clock gate enables"
}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address_inverted($bit) [pin_net [register "access_address\[$bit\]\$_DFFE_PP_"] QN]
}
set upper_low [new_gate AND4x1_ASAP7_75t_R [list A $address_inverted(4) B $address_inverted(5) \
  C $address_inverted(6) D $address_inverted(7)]]
set upper_high [new_gate AND4x1_ASAP7_75t_R [list A $address_inverted(8) B $address_inverted(9) \
  C $address_inverted(10) D $address_inverted(11)]]
set address_2 [new_gate INVx1_ASAP7_75t_R [list A $address_inverted(2)]]
set address_3 [new_gate INVx1_ASAP7_75t_R [list A $address_inverted(3)]]
set select_ctrl [new_gate AND4x1_ASAP7_75t_R [list A $upper_low B $upper_high C $address_2 D $address_inverted(3)]]
set select_status [new_gate AND4x1_ASAP7_75t_R [list A $upper_low B $upper_high C $address_inverted(2) D $address_3]]
set read_access [new_gate AND2x2_ASAP7_75t_R [list A $executing B [pin_net [register {access_write$_DFFE_PP_}] QN]]]
set ctrl4_value [new_gate INVx1_ASAP7_75t_R [list A [pin_net $ctrl4 QN]]]
set flag_value [new_gate INVx1_ASAP7_75t_R [list A [pin_net $parity_flag QN]]]
add_read_bit $read_low $select_ctrl $ctrl4_value
add_read_bit $read_high $select_status $flag_value

# SCAN
# Each new flop joins one of the shortest core chains, so that the core chains stay within one flop of
# each other. It goes in ahead of the chain's flop nearest to it and takes that flop's scan enable.
# Only that flop's scan input is moved: the net that fed it can also reach functional loads through
# shared inverters, which must keep their driver.
proc scan_hops {net} {
  set hops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend hops [list $iterm $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach hop [scan_hops [[output_iterm $inst] getNet]] {
        lappend hops [list $iterm [lindex $hop 1]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend hops [list "" $bterm]
    }
  }
  return $hops
}

set chain_clocks {}
set chain_flops {}
set core_chains $::env(SCAN_CORE_CHAINS)
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set hops [scan_hops $net]
    if {[llength $hops] != 1} {
      stop_flow "scan chain $chain forks or breaks after [llength $flops] flops"
    }
    set next [lindex $hops 0 1]
    if {[string match scan_out* [$next getName]]} {
      break
    }
    lappend flops $next
    set net [pin_net $next QN]
  }
  lappend chain_flops $flops
  lappend chain_clocks [expr {$chain < $core_chains ? $::env(SCAN_CORE_CLOCK) : $::env(SCAN_APB_CLOCK)}]
}

# The flag is placed beside the PARITY_COUNT register nearest to the template's logic.
set nearest ""
foreach inst [$block getInsts] {
  if {[string match {u_registers.parity_count\[*} [plain_name $inst]]} {
    if {$nearest eq "" || [distance $inst $flag_template] < [distance $nearest $flag_template]} {
      set nearest $inst
    }
  }
}
set flop_anchor [dict create $ctrl4 $ctrl3 $parity_flag $nearest]

set scan_lines {}
foreach flop [list $ctrl4 $parity_flag] {
  set shortest [tcl::mathfunc::min {*}[lmap flops [lrange $chain_flops 0 $core_chains-1] {llength $flops}]]
  set anchor [dict get $flop_anchor $flop]
  set best ""
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    if {[llength [lindex $chain_flops $chain]] != $shortest} {
      continue
    }
    foreach member [lindex $chain_flops $chain] {
      if {$best eq "" || [distance $member $anchor] < [distance [lindex $best 1] $anchor]} {
        set best [list $chain $member]
      }
    }
  }
  lassign $best chain after
  connect [$flop findITerm SI] [pin_net $after SI]
  connect [$after findITerm SI] [pin_net $flop QN]
  connect [$flop findITerm SE] [pin_net $after SE]
  set flops [lindex $chain_flops $chain]
  lset chain_flops $chain [linsert $flops [lsearch -exact $flops $after] $flop]
  lappend scan_lines "[$flop getName] joins chain $chain ahead of [$after getName]"
}

set chain_report [open $reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-6s %7s  %s" chain clock length "first / last"]
foreach flops $chain_flops clock $chain_clocks index [lsearch -all $chain_flops *] {
  puts $chain_report [format "%-6s %-6s %7d  %s / %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $chain_report

# PLACEMENT
# Exchanged gates start where their predecessors stood, flops at their anchors, gates that drive a
# base register's D pin at that register and clones at their originals. The other new gates start
# at the centre of the cells they connect to, in two passes, so that chains of new gates settle
# between their ends.
proc centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$peer getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$count == 0} {
    stop_flow "new cell [$inst getName] has no placed neighbour"
  }
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

foreach inst $added {
  if {[dict exists $anchor_location $inst]} {
    $inst setLocation {*}[dict get $anchor_location $inst]
    $inst setPlacementStatus PLACED
    continue
  }
  set output [[output_iterm $inst] getNet]
  set origin ""
  if {[dict exists $flop_anchor $inst]} {
    set origin [dict get $flop_anchor $inst]
  }
  foreach iterm [$output getITerms] {
    if {$origin eq "" && [[$iterm getMTerm] getName] eq "D" && [lsearch -exact $added [$iterm getInst]] < 0} {
      set origin [$iterm getInst]
    }
  }
  if {$origin eq "" && [dict exists $clone_origin $output]} {
    set origin [dict get $clone_origin $output]
  }
  if {$origin ne ""} {
    $inst setLocation {*}[$origin getLocation]
    $inst setPlacementStatus PLACED
  }
}
foreach pass {1 2} {
  foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
      $inst setLocation {*}[centre $inst]
      $inst setPlacementStatus PLACED
    }
  }
}

# LEGALISATION AND ROUTING
# Fill is taken out around each changed cell, the other cells are locked, and legalisation moves only
# the changed cells, into the nearest free sites. Only the nets whose pins changed lose their wires:
# the global router plans them around the untouched wires, and the detailed router routes them and
# repairs what they disturb.
set removed_fill {}

proc clear_fill {cells widths rows} {
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set left [expr {$x - $widths * $width}]
    set right [expr {$x + ($widths + 1) * $width}]
    set bottom [expr {$y - $rows * $::row_height}]
    set top [expr {$y + ($rows + 1) * $::row_height}]
    foreach fill [$::block getInsts] {
      if {![string match FILLER* [[$fill getMaster] getName]]} {
        continue
      }
      set box [$fill getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        if {![string match ECO1_FILL_* [$fill getName]]} {
          lappend ::removed_fill [$fill getName]
        }
        odb::dbInst_destroy $fill
      }
    }
  }
}

proc legalise_and_route {cells nets step} {
  clear_fill $cells 1 1
  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix ECO1_FILL_${step}_ [list {*}$::env(FILL_CELLS)]
  global_connect

  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    if {[lsearch -exact $::rerouted $net] < 0} {
      lappend ::rerouted $net
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/eco1_drc.rpt -verbose 1

  # Extraction drops the router's patches, so the database and the DEF are written first.
  save_stage 6_final
  return [llength [regexp -all -inline -line {^violation type} [read [open $::reports/eco1_drc.rpt]]]]
}

set rerouted {}
set violations [legalise_and_route $added $touched_nets place]
source tools/pnr_extract.tcl
step_figures place

# TIMING REPAIR
# Only the new cells may be resized, and only the nets that the ECO touched may take buffers, so
# that repair works on the changed paths alone. Each round is legalised and routed as above.
proc eco_slacks {} {
  set setup 1e9
  set hold 1e9
  foreach item $::scenes {
    set scene [get_scenes [join $item _]]
    set setup [expr {min($setup, [sta::worst_slack -max -scene $scene])}]
    set hold [expr {min($hold, [sta::worst_slack -min -scene $scene] - $::env(ECO_HOLD_MARGIN))}]
  }
  return [list $setup $hold]
}

lassign [eco_slacks] setup hold
set rounds 0
while {($setup < $::env(REPAIR_SETUP_MARGIN) || $hold < 0) && $rounds < $::env(ECO_ROUNDS)} {
  incr rounds
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before $inst [[$inst getMaster] getName]
  }
  global_route -start_incremental
  clear_fill $added 8 3
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {[lsearch -exact $added $inst] < 0}]
  }
  set open_nets [concat $touched_nets $added_nets]
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {[lsearch -exact $open_nets $net] < 0}]
  }
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }

  set changed {}
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
      lappend added $inst
      lappend changed $inst
    } elseif {[dict get $before $inst] ne [[$inst getMaster] getName]} {
      if {[lsearch -exact $added $inst] < 0} {
        stop_flow "repair resized base cell [$inst getName]"
      }
      lappend changed $inst
    }
  }
  # Extraction took the router's patches off the nets routed in the rounds before, so they are
  # routed again with the changed cells' nets and the database is written before the next extraction.
  set violations [legalise_and_route $changed $rerouted repair$rounds]
  source tools/pnr_extract.tcl
  step_figures repair$rounds
  lassign [eco_slacks] setup hold
}

# CHECKS
check_placement -verbose
source flow/check_macros.tcl
set cells_on_rails 1
source flow/check_supply.tcl

# OUTPUTS
save_netlist 6_final

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set cell_gds {}
foreach vt $::env(FLOW_VT) {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach macro $::env(FLOW_MACROS) {
  lappend lef_files $platform/lef/$macro.lef
}
exec klayout -zz -r flow/def_to_gds.py -rd def_file=$results/6_final.def -rd gds_file=$results/6_final.gds \
  -rd tech_file=$platform/KLayout/asap7.lyt -rd lef_files=$lef_files -rd cell_gds=$cell_gds >@ stdout 2>@ stderr

write_spef $results/eco1.spef

# REPORT
set counts [dict create]
foreach inst $added {
  dict incr counts [[$inst getMaster] getName]
}
set report [open $reports/eco1.txt w]
puts $report "cells added: [llength $added]"
dict for {master count} $counts {
  puts $report [format "  %-24s %d" $master $count]
}
puts $report "cells removed: [llength $removed_cells]"
puts $report "fill removed: [llength $removed_fill]"
puts $report "nets rerouted: [llength $rerouted]"
puts $report "repair rounds: $rounds"
puts $report "router violations: $violations"
puts $report ""
puts $report [join $scan_lines "\n"]
puts $report ""
puts $report "step     setup(ps)  hold(ps) leak(mW)  SLVT%    cells"
puts $report [join $step_lines "\n"]
puts $report ""
puts $report "before"
puts $report $base_scenes
puts $report ""
puts $report "after"
puts $report [scene_lines]
puts $report ""
puts $report "added cells"
foreach inst $added {
  puts $report "  [$inst getName] [[$inst getMaster] getName] [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]"
}
puts $report "removed cells"
foreach item $removed_cells {
  puts $report "  [join $item]"
}
close $report
puts [read [open $reports/eco1.txt]]

set names [open $reports/eco1_cells.txt w]
foreach inst $added {
  puts $names [$inst getName]
}
close $names
if {$violations > 0} {
  stop_flow "the ECO route leaves $violations violations"
}
