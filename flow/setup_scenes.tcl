set platform $::env(FLOW_PLATFORM)
set results $::env(FLOW_RESULTS)
set reports $results/reports
set_thread_count $::env(FLOW_THREADS)

source flow/common.tcl

# LIBERTY OF EVERY CORNER
# All corners are read in one session, and each scene below names the files of its corner,
# so that repair sees setup at SS and hold at FF together.
set corner_files [dict create]
foreach corner $::env(FLOW_CORNERS) {
  foreach file [cell_liberty $corner] {
    read_liberty $file
  }
  dict set corner_files $corner [corner_liberty $corner]
}
foreach file [macro_liberty] {
  read_liberty $file
}

# DESIGN
read_db $results/$previous_stage.odb
set block [ord::get_db_block]

# WIRES AND CELLS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(FLOW_DONT_USE)

# MODES AND SCENES
set ::clock_tree_built 1
foreach mode $::env(FLOW_MODES) {
  set sdc [string map [list func $mode] $::env(FLOW_SDC)]
  tee -quiet -variable sdc_messages "read_sdc -mode $mode $sdc"
  if {[regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $sdc_messages] > 0} {
    stop_flow "constraints of mode $mode match nothing in $sdc"
  }
}
foreach mode $::env(FLOW_MODES) {
  foreach corner $::env(FLOW_CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_files $corner]
  }
}
set_scene [lindex $::env(FLOW_MODES) 0]_[lindex $::env(FLOW_CORNERS) 0]
set scenes [join [lmap mode $::env(FLOW_MODES) {lmap corner $::env(FLOW_CORNERS) {list $mode $corner}}]]
set step_lines {}

# STEP FIGURES
# Every repair step is followed by the same line of figures: worst setup and hold slack over
# all scenes, standard-cell leakage at SS and the SLVT share of the logic cells.
proc step_figures {step} {
  set setup 1e9
  set hold 1e9
  foreach item $::scenes {
    set scene [join $item _]
    set setup [expr {min($setup, [sta::worst_slack -max -scene [get_scenes $scene]])}]
    set hold [expr {min($hold, [sta::worst_slack -min -scene [get_scenes $scene]])}]
  }
  tee -quiet -variable power_text "report_power -scene [lindex $::env(FLOW_MODES) 0]_ss"
  set leakage 0.0
  foreach group {Sequential Combinational Clock} {
    regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_text -> value
    set leakage [expr {$leakage + $value}]
  }
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set line [format "%-8s %9.1f %9.1f %9.4f %7.2f %7d" $step $setup $hold [expr {$leakage * 1e3}] \
    [expr {100.0 * $slvt / $cells}] $cells]
  lappend ::step_lines $line
  puts "STEP $line"
  return $cells
}

proc scene_lines {} {
  set lines [list "scene      setup WNS  setup TNS   hold WNS   hold TNS"]
  foreach item $::scenes {
    set scene [get_scenes [join $item _]]
    lappend lines [format "%-10s %9.1f %10.1f %10.1f %10.1f" [join $item _] [sta::worst_slack -max -scene $scene] \
      [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene] \
      [sta::total_negative_slack -min -scene $scene]]
  }
  return [join $lines "\n"]
}

proc gate_lines {} {
  set lines [list "root gate                                        gating slack SS (ps)"]
  set_scene [lindex $::env(FLOW_MODES) 0]_ss
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $::env(CTS_ROOT_GATES) [$inst getName]]} {
      lappend lines [format "%-48s %8.1f" [$inst getName] [get_property [get_pins "[$inst getName]/ENA"] slack_max]]
    }
  }
  return [join $lines "\n"]
}
