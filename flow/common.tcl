proc stop_flow {message} {
  puts "FLOW FAILED: $message"
  exit 1
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Netlists for the equivalence check leave out taps, fill and decap, which have no logic.
proc save_netlist {name} {
  set fill {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend fill [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill $::results/$name.v
}

# LIBRARY FILES
proc cell_liberty {corner} {
  set tag [string toupper $corner]
  set files {}
  foreach vt $::env(FLOW_VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend files [lindex [lsort [glob $::env(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*]] 0]
    }
  }
  return $files
}

# The macros have one typical view, which serves every corner.
proc macro_liberty {} {
  return [lmap macro $::env(FLOW_MACROS) {string cat $::env(FLOW_PLATFORM)/lib/NLDM/$macro.lib}]
}

# The first Liberty file read sets the units, so the cells (ps, fF) come ahead of the macros (ns, pF).
proc corner_liberty {corner} {
  return [concat [cell_liberty $corner] [macro_liberty]]
}

proc layout_lefs {} {
  set lef $::env(FLOW_PLATFORM)/lef
  set files [list $lef/asap7_tech_1x_201209.lef]
  foreach vt $::env(FLOW_VT) {
    lappend files $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(FLOW_MACROS) {
    lappend files $lef/$macro.lef
  }
  return $files
}
