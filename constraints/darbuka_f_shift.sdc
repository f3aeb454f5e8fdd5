# ==============================================================================
# darbuka_f_shift.sdc - scan shift mode constraints, revision F
# ==============================================================================

set ::core_period 5.55

source [file join [file dirname [file normalize [info script]]] darbuka_shift.sdc]
