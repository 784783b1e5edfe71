# Inula-CLB Vt swap on the routed block, both modes at both corners

source $::env(FLOW_LIB)/common.tcl

set ::clock_tree_built 1
open_stage 5_3_eco
read_constraints {func shift}
read_spef $out/5_3_eco.spef

# The ECO round's hold repair can leave a slow hold buffer on a path that the reroute then
# makes miss setup (an input port by 34 ps in the first release run). Such buffers on paths
# within the setup margin go to a faster flavour of the same footprint, which needs no new
# wire, while hold stays at or above its margin, or at the worst hold slack already there if
# that is lower.
set hold_floor [expr {min($hold_margin_ps, [sta::worst_slack -min])}]
set faster {R L L SL}
set swaps 0
for {set round 0} {$round < 4} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin_ps] {
        foreach pin [[$path_end path] pins] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && [regexp {^HB\w+_ASAP7_75t_(R|L)$} [[$inst getMaster] getName]]} {
                dict set candidates [$inst getName] $inst
            }
        }
    }
    if {![dict size $candidates]} {
        break
    }
    set changed 0
    dict for {name inst} $candidates {
        set master [[$inst getMaster] getName]
        regexp {_ASAP7_75t_(\w+)$} $master -> vt
        set target [regsub {_ASAP7_75t_\w+$} $master "_ASAP7_75t_[dict get $faster $vt]"]
        $inst swapMaster [[ord::get_db] findMaster $target]
        set hold [sta::worst_slack -min]
        if {$hold < $hold_floor} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            puts [format "swap: %s kept as %s, %s gives hold %.1f ps" $name $master $target $hold]
            continue
        }
        puts [format "swap: %s from %s to %s, setup %.1f ps, hold %.1f ps" $name $master $target \
                  [sta::worst_slack -max] $hold]
        incr swaps
        incr changed
    }
    if {!$changed} {
        break
    }
}
puts [format "swap: %d cells swapped, setup %.1f ps, hold %.1f ps" $swaps [sta::worst_slack -max] [sta::worst_slack -min]]

save_stage 5_4_swap
report_stage 5_4_swap
