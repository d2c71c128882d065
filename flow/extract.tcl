source flow/settings.tcl
load_stage $::env(EXTRACT_STAGE)

# EXTRACTION
# Extraction reorders the routed wires in the database, and the detailed
# router then leaves pins of untouched nets unvisited on a later route of
# the same database. It runs in a session of its own, which writes no
# database. The kit's rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
