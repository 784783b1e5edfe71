# One mode's constraints as the final block resolves them, for the hand-off

source $::env(FLOW_LIB)/common.tcl

set mode $::env(MODE)
set database $::env(MEASURE_DB)
set parasitics $::env(MEASURE_PARASITICS)
set sdc $::env(HANDOFF_DIR)/clb_$mode.sdc
file delete $sdc

foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_db $database

# Parasitics go first here, so that the port budgets' reference register is picked from
# the extracted tree. The flow's setting is cleared, so that shift holds scan_en at 1 as
# sign-off does.
if {$parasitics eq "extracted"} {
    read_spef $::env(SPEF)
} else {
    set_wire_parasitics
    estimate_parasitics -placement
}
set ::clock_tree_built 1
set ::scan_enable_free 0
read_strict_sdc $constraint_files($mode)

write_sdc -no_timestamp $sdc
puts "constraints, mode $mode: $sdc"
