source flow/parasitics_procs.tcl

set_thread_count 8
read_db $::env(DB)
extract_corners $::env(SPEF_PREFIX)
