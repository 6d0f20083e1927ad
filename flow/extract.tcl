# Extraction of a routed database into a SPEF, in a session of its own
source [file join [file dirname [info script]] common.tcl]

# Extraction drops the router's patches from the database in memory, so an ECO session that writes
# its database reads the SPEF from this separate session instead of extracting itself.
read_stage $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
