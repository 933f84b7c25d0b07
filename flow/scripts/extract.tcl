# Parasitics of a routed database, in a session of its own
# Extraction drops the router's patches from the database in memory, so the
# stage that edits the database reads this SPEF instead of extracting itself.
source $::env(FLOW_SETTINGS)
set_thread_count $threads
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
