# 1.15 GHz GRADE
set core_grade_period 870
source [file join [file dirname [info script]] sohag_acu_eco2_func.sdc]
