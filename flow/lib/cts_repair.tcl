# Repair after the clock tree, with port budgets now counted from the tree's mean arrival

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/repair.tcl

set ::clock_tree_built 1
open_stage 4_1_cts
read_constraints {func shift}
set_wire_parasitics
set_dont_use $kit_dont_use

set parasitics_source -placement
repair_block 4_cts

# block's own step on the repaired tree
if {[file exists $::env(BLOCK_DIR)/cts_repair.tcl]} {
    source $::env(BLOCK_DIR)/cts_repair.tcl
}
report_clock_skew > $out/4_cts.skew.rpt
report_clock_latency > $out/4_cts.latency.rpt
save_stage 4_cts
