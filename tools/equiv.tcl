# ==============================================================================
# equiv.tcl - gatesyn synthesis with stages for eqcheck
# ==============================================================================
#
# gatesyn tools/equiv.tcl FILE_LIST SDC OUTPUT_NETLIST STAGES THREADS

lassign $argv file_list sdc_file netlist stages threads

# The flow's own script runs unchanged, with the stages written and the thread
# count pinned. Neither changes the netlist, so it equals the one of synthesis.
rename synthesize synthesize_flow
proc synthesize {args} { synthesize_flow -stages $::stages {*}$args }

rename set_thread_count set_thread_count_flow
proc set_thread_count {count} { set_thread_count_flow $::threads }

set argv [list $file_list $sdc_file $netlist]
source [file join [file dirname [info script]] synth.tcl]
