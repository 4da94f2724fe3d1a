# Scan shift is timed as in the base release.
set shift_file [file join [file dirname [info script]] sohag_acu_shift.sdc]
if {![file exists $shift_file]} {
  set shift_file [file join [file dirname [file dirname [info script]]] sohag_acu_shift.sdc]
}
source $shift_file
