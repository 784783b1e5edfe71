# Parasitics of a routed stage from the kit's extraction rules, for when no hand-off SPEF exists

source $::env(FLOW_LIB)/common.tcl

# The Liberty sets the units that setRC.tcl is written in
foreach lib [corner_libs $::env(POWER_CORNER)] {
    read_liberty $lib
}
read_db $::env(POWER_DB)

# The extractor leaves a capacitance table in the working directory, so it runs in ours
set spef [file normalize $::env(POWER_SPEF_OUT)]
cd [file dirname $spef]

# The rules hold no via resistance, so the cuts take the kit's values
source $kit_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} {
    error "nothing extracted from $::env(POWER_DB), which may not be routed"
}
