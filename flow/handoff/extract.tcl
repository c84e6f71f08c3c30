source flow/handoff/load.tcl

# The kit has one set of extraction rules, so the fast corner is extracted exactly as the slow one.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
