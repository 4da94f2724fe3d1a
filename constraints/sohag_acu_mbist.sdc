# CORE PERIOD
# A speed grade's mode file sets core_grade_period and then reads this one.
if {[info exists core_grade_period]} {
  set core_period $core_grade_period
} else {
  set core_period 943
}

set shift_mode 0
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir sohag_acu_clocks.sdc]

# TEST PINS
# Memory BIST runs in mission mode, with test_mode tied low.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST runs in mission mode, with scan_en tied low.
set_case_analysis 0 [get_ports scan_en]

# MBIST
# MBIST mode: the controller drives every bank, in the March run and in the initialisation pass after it. Their
# select is bit 1 of the BIST state register, and its QN pin carries the complement.
set_case_analysis 0 [get_pins {u_mbist.state[1]*/QN}]

source [file join $constraints_dir sohag_acu_ports.sdc]
source [file join $constraints_dir sohag_acu_crossings.sdc]
