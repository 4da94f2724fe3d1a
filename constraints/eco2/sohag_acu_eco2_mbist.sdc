# Memory BIST runs in mission mode at the core period, with test_mode and scan_en tied low. With the BIST
# select left free its constraints are those of the functional mode.
source [file join [file dirname [info script]] sohag_acu_eco2_func.sdc]
