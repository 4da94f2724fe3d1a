# CORE PERIOD
# A speed grade's mode file sets core_grade_period and then reads this one.
if {[info exists core_grade_period]} {
  set core_period $core_grade_period
} else {
  set core_period 943
}

set shift_mode 0

# The shared files stand one folder up in the source tree, and beside this file in the hand-off copy.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir sohag_acu_clocks.sdc]]} {
  set constraints_dir [file dirname $constraints_dir]
}

source [file join $constraints_dir sohag_acu_clocks.sdc]

# TEST PINS
# Functional mode: the system ties test_mode low.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the system ties scan_en low.
set_case_analysis 0 [get_ports scan_en]

# MBIST
# The BIST select (bit 1 of the BIST state register) is left free. It switches at full clock rate at the
# start of every MBIST run and at the end of every initialisation pass, so its own paths must be timed, and
# a constant on it would start none of them.

source [file join $constraints_dir sohag_acu_ports.sdc]
source [file join $constraints_dir sohag_acu_crossings.sdc]
