set platform $::env(FLOW_PLATFORM)
set results $::env(FLOW_RESULTS)
set views $results/views
set corner $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)

# LIBERTY OF ONE CORNER
# Each corner's view is written in a session of its own. With several corners loaded, the
# fast view would take the slow clock-to-output and hide hold misses at the top.
source flow/common.tcl
foreach file [corner_liberty $corner] {
  read_liberty $file
}
read_db $results/6_final.odb
set block [ord::get_db_block]

# PARASITICS OF THIS CORNER
source $platform/setRC.tcl
source tools/pnr_extract.tcl
write_spef $views/$::env(FLOW_DESIGN)_$corner.spef

# CONSTRAINTS
# The copy of the constraints leaves out set_driving_cell, whose delay would otherwise be
# counted into every arc of the model. It is read after extraction, because the port budgets
# are measured on the routed tree as the file is read.
set ::clock_tree_built 1
read_sdc $views/constraints/[file tail $::env(FLOW_SDC)]

# TIMING VIEW
write_timing_model -library_name $::env(FLOW_DESIGN)_$corner $views/$::env(FLOW_DESIGN)_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(FLOW_DESIGN).lef
  set fill {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
        lappend fill [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill $views/$::env(FLOW_DESIGN).v
}
