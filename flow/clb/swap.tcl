# Inula-CLB Vt swaps on the routed block, both modes at both corners: hold buffers on setup
# paths, then the earliest clock leaves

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

# Clock leaves. The routed tree can come out wider than the estimates that built it (release
# run 2: 83.6 ps of skew over the flops at SS and 91.3 ps with the SRAM clock pins, against
# 72.6 ps at global route). The earliest leaves of clk are made later by a slower flavour of
# their driver, a gate or a buffer of the same footprint, so no wire changes: each leaf whose
# earliest flop comes more than skew_target_ps before the latest clk sink (SRAM pins
# counted) takes the first flavour that lifts it past that point without making it the
# latest, while setup and hold keep their floors. Where the slowest flavour of a leaf is not
# enough, the drivers above it are taken the same way.
set skew_target_ps 74.0
set setup_floor [expr {min($setup_margin_ps, [sta::worst_slack -max])}]
set hold_floor [expr {min($hold_margin_ps, [sta::worst_slack -min])}]

proc clk_sinks {} {
    set flops {}
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                    lappend srams [get_property $pin arrival_max_rise]
                }
            }
            continue
        }
        if {![regexp {^(SDF|DFF)} [$master getName]]} {
            continue
        }
        set pin [get_pins "[$inst getName]/CLK"]
        if {[lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]] ne "clk"} {
            continue
        }
        set driver NULL
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        dict lappend flops $driver [get_property $pin arrival_max_rise]
    }
    return [list $flops $srams]
}

proc clk_spread {} {
    lassign [clk_sinks] flops srams
    set all [concat {*}[dict values $flops]]
    set flop_min [tcl::mathfunc::min {*}$all]
    set flop_max [tcl::mathfunc::max {*}$all]
    set sram_max [expr {[llength $srams] ? [tcl::mathfunc::max {*}$srams] : $flop_max}]
    return [list $flop_min $flop_max [expr {max($flop_max, $sram_max)}] $flops]
}

lassign [clk_spread] flop_min flop_max latest flops
puts [format "skew: clk flops %.1f to %.1f ps, latest sink %.1f ps, skew %.1f ps over the flops and %.1f with the SRAM pins" \
          $flop_min $flop_max $latest [expr {$flop_max - $flop_min}] [expr {$latest - $flop_min}]]
set wanted [expr {$latest - $skew_target_ps}]
# Arrivals at the flops and SRAM clock pins below a clock driver
proc clock_output {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}
proc downstream_arrivals {inst} {
    set times {}
    set queue [list [[clock_output $inst] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set name [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(SDF|DFF)} $name] && $pin eq "CLK" || [[$load getMaster] isBlock] && [regexp {^(clk|rclk|wclk)$} $pin]} {
                lappend times [get_property [get_pins "[$load getName]/$pin"] arrival_max_rise]
            } elseif {[regexp {^(BUF|ICG)} $name] && $pin in {A CLK}} {
                lappend queue [[clock_output $load] getNet]
            }
        }
    }
    return $times
}

# Clock drivers of clk from the port down, leaves last
set drivers {}
set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
            lappend drivers $load
            lappend queue [[clock_output $load] getNet]
        }
    }
}

# Leaves first, then the drivers above them, each taken once, earliest first
set leaf_swaps 0
foreach pass {leaves branches} {
    set candidates {}
    foreach driver $drivers {
        set is_leaf [expr {[dict exists $flops $driver]}]
        if {($pass eq "leaves") != $is_leaf} {
            continue
        }
        set times [downstream_arrivals $driver]
        if {[llength $times] && [tcl::mathfunc::min {*}$times] < $wanted} {
            lappend candidates [list $driver [tcl::mathfunc::min {*}$times]]
        }
    }
    foreach entry [lsort -real -index 1 $candidates] {
        lassign $entry driver first
        set master [[$driver getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt_now]} {
            continue
        }
        set times [downstream_arrivals $driver]
        if {[tcl::mathfunc::min {*}$times] >= $wanted} {
            continue
        }
        set kept $master
        foreach vt [expr {$vt_now eq "SL" ? {L R} : {R}}] {
            $driver swapMaster [[ord::get_db] findMaster ${stem}$vt]
            set times [downstream_arrivals $driver]
            if {[tcl::mathfunc::max {*}$times] > $latest || [sta::worst_slack -max] < $setup_floor \
                    || [sta::worst_slack -min] < $hold_floor} {
                break
            }
            set kept ${stem}$vt
            if {[tcl::mathfunc::min {*}$times] >= $wanted} {
                break
            }
        }
        $driver swapMaster [[ord::get_db] findMaster $kept]
        if {$kept ne $master} {
            incr leaf_swaps
            puts [format "skew: %s from %s to %s, earliest sink below it %.1f ps before" [$driver getName] $master $kept $first]
        }
    }
}
lassign [clk_spread] flop_min flop_max latest flops
puts [format "skew: %d clock drivers swapped, clk flops %.1f to %.1f ps, skew %.1f ps over the flops and %.1f with the SRAM pins, setup %.1f ps, hold %.1f ps" \
          $leaf_swaps $flop_min $flop_max [expr {$flop_max - $flop_min}] [expr {$latest - $flop_min}] \
          [sta::worst_slack -max] [sta::worst_slack -min]]

save_stage 5_4_swap
report_stage 5_4_swap
