source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set started [clock seconds]

read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $platform setRC.tcl]

# views; the database and DEF are written ahead of extraction, which drops the router's patches
write_db [file join $stage_dir 6_final.odb]
write_def [file join $stage_dir 6_final.def]
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} \
  [file join $stage_dir 6_final.v]
write_sdc [file join $stage_dir 6_final.sdc]
write_clock_nets [file join $stage_dir clock_nets.txt]

drt::check_drc -output_file [file join $stage_dir drc.rpt]
set drc_count [report_violations [file join $stage_dir drc.rpt]]
set wiring_faults [check_wiring]
check_placement -verbose

# final timing on extracted wires; ASAP7 has one set of extraction rules for both corners
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules] -for_timing
write_spef [file join $stage_dir 6_final.spef]
report_stage_timing $stage_dir final
report_clock_tree $stage_dir core_clk
report_power -corner slow > [file join $stage_dir power.rpt]
write_summary $stage_dir final "router DRC" $drc_count "wiring faults" $wiring_faults
elapsed "final"
