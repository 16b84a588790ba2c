set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] view_libs.tcl]
source [file join [file dirname [info script]] port_slacks.tcl]

read_db $::env(FINAL_DB)
read_spef $::env(SPEF_FILE)

# the hand-off file alone, in a session that has never seen the sign-off procedures
read_sdc $::env(HANDOFF_FILE)
set_propagated_clock [all_clocks]
if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
  error "handoff check: $::env(HANDOFF_FILE) brought in the sign-off procedures"
}

write_port_slacks [file join $::env(STAGE_DIR) handoff_slacks.txt]
compare_port_slacks $::env(SLACK_FILE) $::env(SLACK_TOLERANCE)
