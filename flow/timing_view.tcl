set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] view_libs.tcl]

read_db $::env(FINAL_DB)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_clock_latency

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN) $::env(VIEW_FILE)
