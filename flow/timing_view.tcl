set platform $::env(PLATFORM_DIR)
set process $::env(PROCESS)
set_thread_count $::env(THREADS)

# this corner's libraries
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
  }
}
foreach ram {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_liberty [file join $platform lib NLDM $ram.lib]
}

read_db $::env(FINAL_DB)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_clock_latency

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN) $::env(VIEW_FILE)
