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
set changes [eco_end 5_3_eco]
save_stage 5_3_eco_placed

# touched nets routed alone and spliced back, then extracted in a session of their own
set started [clock seconds]
eco_route 5_3_eco
set ::env(STAGE) 5_3_eco
exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) $::env(FLOW_LIB)/extract.tcl >@ stdout 2>@ stderr
puts "eco: touched nets routed, spliced and extracted in [expr {[clock seconds] - $started}] s"

# Every net outside the route list must keep its wires exactly
exec openroad -python -no_init -no_splash -exit $::env(FLOW_LIB)/eco_route.py compare \
    $out/5_2_route.odb $out/5_3_eco.odb $out/5_3_eco.compare.rpt >@ stdout 2>@ stderr
set routed {}
foreach name [split [string trim [read [open $out/5_3_eco.routed_nets]]] \n] {
    dict set routed $name 1
}
set found [dict create net_rerouted 0 net_without_wires 0]
set outside {}
foreach line [split [string trim [read [open $out/5_3_eco.compare.rpt]]] \n] {
    regexp {^(\S+) (\S+)} $line -> kind name
    dict incr found $kind
    if {$kind in {net_rerouted net_added} && ![dict exists $routed $name]} {
        lappend outside $name
    }
}

set record [open $out/5_3_eco.changes.rpt w]
foreach kind {added resized moved removed} {
    puts $record "cells_$kind [dict get $changes $kind]"
}
puts $record "cells_locked [dict get $changes locked]"
puts $record "nets_touched [dict get $changes nets_touched]"
puts $record "nets_freed [expr {[dict size $routed] - [dict get $changes nets_touched]}]"
puts $record "nets_routed [dict size $routed]"
puts $record "nets_rerouted [dict get $found net_rerouted]"
puts $record "nets_rerouted_outside_list [llength $outside]"
puts $record "nets_without_wires [dict get $found net_without_wires]"
puts $record "route_attempts $eco_route_attempts"
puts $record "route_violations $eco_route_violations"
close $record
if {[llength $outside] || [dict get $found net_without_wires]} {
    error "eco: [llength $outside] nets changed outside the route list ([lrange $outside 0 9]),\
        [dict get $found net_without_wires] nets without wires"
}

# The session still holds the placed database, whose netlist is the routed one's
read_spef $out/5_3_eco.spef
report_stage 5_3_eco
foreach scene {func_ss func_ff shift_ss shift_ff} {
    set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
    puts [format "eco %s: setup %.1f ps, hold %.1f ps" $scene $setup $hold]
}
