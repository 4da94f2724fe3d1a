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
# Functional mode: the system ties test_mode low.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the system ties scan_en low.
set_case_analysis 0 [get_ports scan_en]

# MBIST
# Functional mode: neither the March run nor the initialisation pass drives the banks. Their select is bit 1 of
# the BIST state register, and its QN pin carries the complement.
set_case_analysis 1 [get_pins {u_mbist.state[1]*/QN}]

source [file join $constraints_dir sohag_acu_ports.sdc]
source [file join $constraints_dir sohag_acu_crossings.sdc]
