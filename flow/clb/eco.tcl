# Inula-CLB timing round on the routed block, both modes at both corners

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/eco.tcl

set ::env(STAGE) 5_2_route
exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) $::env(FLOW_LIB)/extract.tcl >@ stdout 2>@ stderr

set ::clock_tree_built 1
open_stage 5_2_route
read_constraints {func shift}
set_wire_parasitics
set_dont_use $kit_dont_use
read_spef $out/5_2_route.spef
report_stage 5_2_route

# A round runs only where the extracted block misses. Slew counts as missed within the
# repair's margin, so that sign-off's own extraction, which differs from this one, finds none
# over the limit.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slew [sta::max_slew_check_slack]
set slew_floor [expr {$slew_margin_percent / 100.0 * [sta::max_slew_check_limit]}]
puts [format "eco: %.1f ps setup, %.1f ps hold, %.1f ps slew slack against a margin of %.1f ps" \
          $setup $hold $slew $slew_floor]
if {$setup >= 0 && $hold >= 0 && $slew >= $slew_floor} {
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
eco_end 5_3_eco
save_stage 5_3_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/5_3_eco.spef
read_spef $out/5_3_eco.spef
report_stage 5_3_eco
