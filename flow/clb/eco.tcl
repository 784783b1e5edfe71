# Inula-CLB timing round on the routed block, both modes at both corners

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/eco.tcl

set ::clock_tree_built 1
open_stage 5_2_route
read_constraints {func shift}
set_wire_parasitics
set_dont_use $kit_dont_use

# Parasitics extracted from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/5_2_route.spef
read_spef $out/5_2_route.spef
report_stage 5_2_route

# A round runs only where the extracted block misses, because each one reroutes. Extraction
# drops the router's patches from the database, so the routed database is copied, not saved.
set slew_violations [sta::max_slew_violation_count]
puts "eco: [format %.1f [expr {[sta::worst_slack -max] * 1e12}]] ps setup, [format %.1f [expr {[sta::worst_slack -min] * 1e12}]] ps hold, $slew_violations slew violations"
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && $slew_violations == 0} {
    puts "eco: timing and slew met on the extracted block, no round"
    file copy -force $out/5_2_route.odb $out/5_3_eco.odb
    exit
}

eco_begin
repair_design -slew_margin $slew_margin_percent
repair_timing -setup -setup_margin $setup_margin_ps -verbose
unset_dont_use $kit_hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use $kit_hold_cells
eco_end
save_stage 5_3_eco

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/5_3_eco.spef
read_spef $out/5_3_eco.spef
report_stage 5_3_eco
