# Parasitics of a routed stage database. It runs in a session of its own, because extraction
# drops the router's patches from the database it reads.

source $::env(FLOW_LIB)/common.tcl

read_db $out/$::env(STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/$::env(STAGE).spef
