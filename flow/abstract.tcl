set_thread_count $::env(THREADS)

read_db $::env(FINAL_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)
