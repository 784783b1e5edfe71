# The ECO's final database and views, and the timing of the paths through its new cells

source $::env(FLOW_LIB)/common.tcl

read_timing_views
read_db $::env(ECO_ROUTED_DB)
check_placement -verbose
require_supplies 6_final
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 6_final
write_def $out/6_final.def
write_verilog $out/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_final.spef

set ::clock_tree_built 1
read_constraints {func shift}
read_spef $out/6_final.spef

set pins {}
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set report $out/eco_timing.rpt
file delete $report
foreach scene {func_ss func_ff shift_ss shift_ff} {
    foreach delay {max min} {
        foreach pin $pins {
            report_checks -through $pin -path_delay $delay -scenes $scene -format full_clock_expanded >> $report
        }
    }
}
report_worst_slack -max
report_worst_slack -min
