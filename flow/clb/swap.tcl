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

# Power recovery. Registers and buffers off the clock tree go from LVT to RVT, which draws
# less internal power for the same footprint, where every pin keeps recover_slack_ps of setup
# slack in every scene. Swaps on paths that then fall below the setup floor are taken back.
set recover_floor [expr {min($recover_setup_floor_ps, [sta::worst_slack -max])}]
set recover_hold_floor [expr {min($hold_margin_ps, [sta::worst_slack -min])}]
set recovered {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^((SDFH|DFFH|BUF|INV)\w*_ASAP7_75t_)L$} $master -> stem] || [regexp {^hold\d+$} [$inst getName]]} {
        continue
    }
    set clock_cell 0
    set slack 1e9
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            set clock_cell 1
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        set pin_slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    if {$clock_cell || $slack < $recover_slack_ps} {
        continue
    }
    dict set recovered [$inst getName] [list $inst $master ${stem}R]
}

# Swapped only once every slack is read, so that no swap moves the slack of another candidate
dict for {name entry} $recovered {
    lassign $entry inst master target
    $inst swapMaster [[ord::get_db] findMaster $target]
    dict set recovered $name $master
}
puts [format "recover: %d cells from LVT to RVT with %.0f ps of setup slack, setup %.1f ps, hold %.1f ps" \
          [dict size $recovered] $recover_slack_ps [sta::worst_slack -max] [sta::worst_slack -min]]
for {set round 0} {$round < 20} {incr round} {
    if {[sta::worst_slack -max] >= $recover_floor && [sta::worst_slack -min] >= $recover_hold_floor} {
        break
    }
    set back 0
    foreach delay {max min} floor [list $recover_floor $recover_hold_floor] {
        foreach path_end [find_timing_paths -path_delay $delay -group_path_count 200 -slack_max $floor] {
            # The cells on the path, every other load on each net that the path reads or
            # drives, and every load on the clock nets of its registers: a load's input
            # capacitance changes with its flavour, and so does the delay of the path or of its
            # clocks. In a trial on this build's ECO round, taking back the path's own cells
            # alone left setup 0.9 ps under the floor, on a path whose launch register's leaf
            # clock net had recovered flops on it.
            set block [ord::get_db_block]
            set cells {}
            set nets {}
            set insts {}
            foreach pin [concat [list [$path_end pin]] [[$path_end path] pins]] {
                # a port on the path has no cell
                if {![regexp {^(.+)/([^/]+)$} [get_full_name $pin] -> name port]} {
                    continue
                }
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    continue
                }
                lappend insts $inst
                set iterm [$inst findITerm $port]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            foreach inst $insts {
                dict set cells [$inst getName] 1
                set clock_pin [$inst findITerm CLK]
                if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                    lappend nets [$clock_pin getNet]
                }
            }
            foreach net [lsort -unique $nets] {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        dict set cells [[$iterm getInst] getName] 1
                    }
                }
            }
            foreach name [dict keys $cells] {
                if {[dict exists $recovered $name]} {
                    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster [dict get $recovered $name]]
                    dict unset recovered $name
                    incr back
                }
            }
        }
    }
    puts [format "recover: round %d, %d swaps taken back, setup %.1f ps, hold %.1f ps" $round $back \
              [sta::worst_slack -max] [sta::worst_slack -min]]
    if {!$back} {
        error "recover: setup or hold below its floor with no recovered cell on the failing paths"
    }
}
puts [format "recover: %d cells kept in RVT, setup %.1f ps, hold %.1f ps" [dict size $recovered] \
          [sta::worst_slack -max] [sta::worst_slack -min]]

# Clock leaves. The routed tree can come out wider than the estimates that built it (release
# run 2: 83.6 ps of skew over the flops at SS and 91.3 ps with the SRAM clock pins, against
# 72.6 ps at global route). The earliest leaves of clk are made later by a slower flavour of
# their driver, a gate or a buffer of the same footprint, so no wire changes. A leaf is taken
# when its earliest flop comes more than its scene's target before the latest clk sink (SRAM
# pins counted) at SS or at FF, and it keeps the first flavour that lifts it past that point
# in both scenes without making it the latest in either, while setup and hold keep their
# floors. Where the slowest flavour of a leaf is not enough, the drivers above it are taken
# the same way.
set skew_target_ps {func_ss 72.0 func_ff 74.0}
set setup_floor [expr {min($setup_margin_ps, [sta::worst_slack -max])}]
set hold_floor [expr {min($hold_margin_ps, [sta::worst_slack -min])}]

# Late arrival of the rising clock edge at a pin, in one scene
proc late_arrival {pin scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
        error "no rising clk arrival at [get_full_name $pin] in $scene: $text"
    }
    return $late
}

proc sink_arrivals {pin} {
    return [lmap scene [dict keys $::skew_target_ps] {late_arrival $pin $scene}]
}

proc clk_sinks {} {
    set flops {}
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    lappend srams [sink_arrivals [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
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
        dict lappend flops $driver [sink_arrivals $pin]
    }
    return [list $flops $srams]
}

# Earliest and latest flop and latest sink, SRAM pins counted, in each scene
proc clk_spread {} {
    lassign [clk_sinks] flops srams
    set all [concat {*}[dict values $flops]]
    set spread {}
    set index 0
    foreach scene [dict keys $::skew_target_ps] {
        set times [lmap pair $all {lindex $pair $index}]
        set sram_times [lmap pair $srams {lindex $pair $index}]
        set flop_max [tcl::mathfunc::max {*}$times]
        set latest [expr {[llength $sram_times] ? max($flop_max, [tcl::mathfunc::max {*}$sram_times]) : $flop_max}]
        dict set spread $scene [list [tcl::mathfunc::min {*}$times] $flop_max $latest]
        incr index
    }
    return [list $spread $flops]
}

proc report_spread {spread prefix} {
    dict for {scene figures} $spread {
        lassign $figures flop_min flop_max latest
        puts [format "%s %s: clk flops %.1f to %.1f ps, latest sink %.1f ps, skew %.1f ps over the flops and %.1f with the SRAM pins" \
                  $prefix $scene $flop_min $flop_max $latest [expr {$flop_max - $flop_min}] [expr {$latest - $flop_min}]]
    }
}

lassign [clk_spread] spread flops
report_spread $spread skew
set wanted {}
set latest {}
dict for {scene figures} $spread {
    dict set latest $scene [lindex $figures 2]
    dict set wanted $scene [expr {[lindex $figures 2] - [dict get $skew_target_ps $scene]}]
}

# Arrivals at the flops and SRAM clock pins below a clock driver, a pair per sink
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
                lappend times [sink_arrivals [get_pins "[$load getName]/$pin"]]
            } elseif {[regexp {^(BUF|ICG)} $name] && $pin in {A CLK}} {
                lappend queue [[clock_output $load] getNet]
            }
        }
    }
    return $times
}

# Whether the sinks below a driver start before the wanted point in any scene, and whether
# they end after the latest sink in any scene
proc early_in_any {times} {
    set index 0
    foreach scene [dict keys $::wanted] {
        if {[tcl::mathfunc::min {*}[lmap pair $times {lindex $pair $index}]] < [dict get $::wanted $scene]} {
            return 1
        }
        incr index
    }
    return 0
}
proc late_in_any {times} {
    set index 0
    foreach scene [dict keys $::latest] {
        if {[tcl::mathfunc::max {*}[lmap pair $times {lindex $pair $index}]] > [dict get $::latest $scene]} {
            return 1
        }
        incr index
    }
    return 0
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

# Leaves first, then the drivers above them, each taken once, earliest first at SS
set leaf_swaps 0
foreach pass {leaves branches} {
    set candidates {}
    foreach driver $drivers {
        set is_leaf [expr {[dict exists $flops $driver]}]
        if {($pass eq "leaves") != $is_leaf} {
            continue
        }
        set times [downstream_arrivals $driver]
        if {[llength $times] && [early_in_any $times]} {
            lappend candidates [list $driver [tcl::mathfunc::min {*}[lmap pair $times {lindex $pair 0}]]]
        }
    }
    foreach entry [lsort -real -index 1 $candidates] {
        lassign $entry driver first
        set master [[$driver getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt_now]} {
            continue
        }
        if {![early_in_any [downstream_arrivals $driver]]} {
            continue
        }
        set kept $master
        foreach vt [expr {$vt_now eq "SL" ? {L R} : {R}}] {
            $driver swapMaster [[ord::get_db] findMaster ${stem}$vt]
            set times [downstream_arrivals $driver]
            if {[late_in_any $times] || [sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_floor} {
                break
            }
            set kept ${stem}$vt
            if {![early_in_any $times]} {
                break
            }
        }
        $driver swapMaster [[ord::get_db] findMaster $kept]
        if {$kept ne $master} {
            incr leaf_swaps
            puts [format "skew: %s from %s to %s, earliest sink below it %.1f ps at SS" [$driver getName] $master $kept $first]
        }
    }
}
lassign [clk_spread] spread flops
report_spread $spread [format "skew: %d clock drivers swapped," $leaf_swaps]
puts [format "skew: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

save_stage 5_4_swap
report_stage 5_4_swap
