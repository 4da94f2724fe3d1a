set previous_stage $::env(PROBE_STAGE)
source flow/$::env(PROBE_SETUP).tcl

# Stages with scenes check their endpoints in the functional mode at SS.
if {$::env(PROBE_SETUP) eq "setup_scenes"} {
  set_scene [lindex $::env(FLOW_MODES) 0]_ss
}

foreach check $::env(PROBE_CHECKS) {
  source flow/$check.tcl
}
