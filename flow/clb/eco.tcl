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
set clock_sizing [expr {[llength $leaf_gate_sizes] || [llength $cluster_buffer_sizes]}]
if {$setup >= 0 && $hold >= 0 && $slew >= $slew_floor && !$clock_sizing} {
    puts "eco: timing and slew met on the extracted block, no round"
    file copy -force $out/5_2_route.odb $out/5_3_eco.odb
    exit
}

# The touched nets alone (ECO_ROUTE=touched) or the whole block on fresh guides (block). On
# release 1.3's block a round of 537 new cells left 1,279 nets to route, and the scratch copy's
# route grew past 46 GB and was stopped by the kernel, so the whole block is the default.
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "block"}]
if {$route_mode ni {block touched}} {
    error "eco: unknown ECO_ROUTE $route_mode"
}

eco_begin
if {$route_mode eq "block"} {
    global_route -start_incremental
}

# Clock drivers sized to their routed load. The leaf clock gates (clones of the synthesis
# gates) are built at the largest size, cts_leaf_gate, and the cluster buffers at
# cts_cluster_buffer, and most drive far less than that: on release-7's routed block the 783
# leaf gates sized so drew 0.23 mW less at full load, and the 220 cluster buffers another 0.18
# mW (runs/power_2.rst). Each takes the first of its sizes whose worst sink slew, in any scene
# on the extracted block, stays within clock_driver_slew_ps, or else the last. Every size on
# the lists is no wider than the one built, so the cell stays legal where it is; its nets are
# routed again with the round. The gates go first, since their clock pin loads the cluster
# buffer alike at every size.
proc size_clock_drivers {insts sizes output} {
    set sized [dict create]
    foreach inst $insts {
        regexp {^(\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt
        set sinks {}
        foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {![llength $sinks]} {
            error "eco: clock driver [$inst getName] drives nothing"
        }
        foreach size $sizes {
            set target ${size}_ASAP7_75t_$vt
            if {[[$inst getMaster] getName] ne $target} {
                replace_cell [get_cells [$inst getName]] $target
            }
            set worst [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]]
            if {$worst <= $::clock_driver_slew_ps} {
                break
            }
        }
        dict incr sized $size
    }
    return [lsort -stride 2 -index 0 $sized]
}
if {$clock_sizing} {
    set branch_gates {u_gate_tx.u_icg u_gate_rx.u_icg u_gate_queue.u_icg}
    set leaf_gates {}
    set cluster_buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [$inst getName] ni $branch_gates} {
            lappend leaf_gates $inst
        } elseif {[string match clkcluster_* [$inst getName]]} {
            lappend cluster_buffers $inst
        }
    }
    puts "eco: [llength $leaf_gates] leaf clock gates sized: [size_clock_drivers $leaf_gates $leaf_gate_sizes GCLK]"
    puts "eco: [llength $cluster_buffers] cluster buffers sized: [size_clock_drivers $cluster_buffers $cluster_buffer_sizes Y]"
}

# The ports' pin nets keep their cells. The cell on each pin net stands beside its pin
# (held_cells.tcl), and a buffer that the repair puts ahead of it lands wherever the full port
# strip has room: in release-7 the round's hold repair put a new hold buffer on the pin nets
# of 122 inputs, 28 of them more than 15 um from their pins, which took the largest pin net
# from 1.20 to 4.93 fF against the 5 fF limit. So the repair leaves those nets alone, and buffers behind
# the pin-side cell instead.
set pin_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend pin_nets $net
    }
}
puts "eco: [llength $pin_nets] pin nets of the ports kept out of the repair"
repair_design -slew_margin $slew_margin_percent
repair_timing -setup -setup_margin $setup_margin_ps -verbose
unset_dont_use $kit_hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use $kit_hold_cells
foreach net $pin_nets {
    $net setDoNotTouch 0
}
set changes [eco_end 5_3_eco]
save_stage 5_3_eco_placed

if {$route_mode eq "block"} {
    # every signal wire goes, and the router redoes the block on its guides
    global_route -end_incremental
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: $cleared wires cleared for the route of the whole block"
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        error "eco: the route left $violations violations, see $out/eco_drc.rpt"
    }
    global_connect
    save_stage 5_3_eco
    set eco_route_attempts 1
    set eco_route_violations 0
    set record [open $out/5_3_eco.routed_nets w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            puts $record [$net getName]
        }
    }
    close $record
} else {
    # touched nets routed alone and spliced back
    eco_route 5_3_eco
}
set started [clock seconds]
set ::env(STAGE) 5_3_eco
exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) $::env(FLOW_LIB)/extract.tcl >@ stdout 2>@ stderr
puts "eco: extracted in [expr {[clock seconds] - $started}] s"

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
puts $record "route_mode $route_mode"
foreach kind {added resized moved removed} {
    puts $record "cells_$kind [dict get $changes $kind]"
}
puts $record "cells_locked [dict get $changes locked]"
puts $record "nets_touched [dict get $changes nets_touched]"
puts $record "nets_freed [expr {$route_mode eq "block" ? 0 : [dict size $routed] - [dict get $changes nets_touched]}]"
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
