set_thread_count $::env(THREADS)

read_db $::env(FINAL_DB)

# the kit has one set of extraction rules, so the max and min files come from the same extraction
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules] -for_timing
write_spef $::env(MAX_SPEF)
file copy -force $::env(MAX_SPEF) $::env(MIN_SPEF)
