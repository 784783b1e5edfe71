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

# SRAM clock buffers whose macros come after the latest flop are fed from the net one level
# up, which takes out a cluster buffer (about 40 ps). An SRAM clock buffer hangs below a
# cluster buffer like a leaf clock gate, but it drives two macro clock pins and lands 40 to
# 48 ps after that net, against 36 to 40 ps for a gate.
proc late_sram_buffers {margin_ps} {
    set block [ord::get_db_block]
    set latest 0.0
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
            set latest [expr {max($latest, $arrival)}]
        }
    }
    set late {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_macro_* [$inst getName]]} {
            continue
        }
        set arrival 0.0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set arrival [expr {max($arrival, [get_property [get_pins $pin] arrival_max_rise])}]
            }
        }
        set driver NULL
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$arrival > $latest - $margin_ps && $driver ne "NULL" && [string match clkcluster_* [$driver getName]]} {
            puts [format "eco: %s at %.1f ps, latest flop %.1f ps, fed from ahead of %s" \
                      [$inst getName] $arrival $latest [$driver getName]]
            lappend late [list $inst [[$driver findITerm A] getNet]]
        }
    }
    return $late
}
set late_srams [late_sram_buffers 10]

# A round runs only where the extracted block misses, because each one reroutes. Extraction
# drops the router's patches from the database, so the routed database is copied, not saved.
# Slew counts as missed within the repair's margin, so that sign-off's own extraction, which
# differs from this one, finds none over the limit.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slew [sta::max_slew_check_slack]
set slew_floor [expr {$slew_margin_percent / 100.0 * [sta::max_slew_check_limit]}]
puts [format "eco: %.1f ps setup, %.1f ps hold, %.1f ps slew slack against a margin of %.1f ps" \
          $setup $hold $slew $slew_floor]
if {$setup >= 0 && $hold >= 0 && $slew >= $slew_floor && ![llength $late_srams]} {
    puts "eco: timing, slew and SRAM clocks met on the extracted block, no round"
    file copy -force $out/5_2_route.odb $out/5_3_eco.odb
    exit
}

eco_begin
foreach entry $late_srams {
    lassign $entry buffer net
    [$buffer findITerm A] connect $net
}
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
