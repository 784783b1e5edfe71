# Balance of the four clock trees by chains of delay buffers ahead of their roots

set ::clock_tree_roots {clkbuf_ungated u_gate_tx.u_icg u_gate_rx.u_icg u_gate_queue.u_icg}

proc clock_pin_of {inst direction} {
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {$direction eq "in"} {
        return [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
    }
    return [$inst findITerm [expr {$gate ? "GCLK" : "Y"}]]
}

proc tree_flop_pins {root} {
    set pins {}
    set queue [list [[clock_pin_of $root out] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|ICG)} $master]} {
                set output [clock_pin_of $inst out]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $pins
}

# Midpoint of the 2nd and 98th percentile of the late arrivals, which balances the spread of
# two trees rather than their means
proc arrival_centre {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    set last [expr {[llength $arrivals] - 1}]
    set low [lindex $arrivals [expr {int(0.02 * $last)}]]
    set high [lindex $arrivals [expr {int(0.98 * $last)}]]
    return [expr {($low + $high) / 2.0}]
}

proc chain_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
            if {[string match clkdelay_* [$inst getName]]} {
                return $inst
            }
        }
    }
    return NULL
}

proc remove_root_delays {root} {
    set input [clock_pin_of $root in]
    set removed 0
    while {[set buffer [chain_driver $input]] ne "NULL"} {
        set net [$input getNet]
        $input connect [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}

proc add_root_delays {root stages} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::cts_delay_buffer]
    lassign [$root getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set input [clock_pin_of $root in]
        set name "clkdelay_[$root getName]_$stage"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $net
        $input connect $net
        $buffer setLocation [expr {$x - 1000 * ($stage + 1)}] $y
        $buffer setPlacementStatus PLACED
    }
}

proc set_root_vt {root vt} {
    regsub {_ASAP7_75t_\w+$} [[$root getMaster] getName] "_ASAP7_75t_$vt" name
    $root swapMaster [[ord::get_db] findMaster $name]
}

proc pin_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Delay of each buffer of the chain ahead of a root, with its output wire
proc root_chain {root} {
    set delays {}
    set load [clock_pin_of $root in]
    while {[set buffer [chain_driver $load]] ne "NULL"} {
        set input [$buffer findITerm A]
        lappend delays [expr {[pin_arrival $load] - [pin_arrival $input]}]
        set load $input
    }
    return $delays
}

proc mean_or {values default} {
    if {![llength $values]} {
        return $default
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# On global routes, the nets of new delay buffers have no route until they are routed, and an
# estimate then takes them as bare pins: on one block the trees came out 20 ps later after the
# next global route than the balance had estimated, and skew rose to 85 ps. Each edit is
# therefore routed incrementally before it is estimated.
proc begin_root_edit {estimate_arguments} {
    if {"-global_routing" in $estimate_arguments} {
        global_route -start_incremental
    }
}

proc end_root_edit {estimate_arguments} {
    if {"-global_routing" in $estimate_arguments} {
        global_route -end_incremental -allow_congestion
    }
}

# Parasitics must be estimated before the call, with propagated clocks, in the way that
# estimate_arguments gives. The present chains are taken out of each tree's centre, and each
# early tree gets the delay buffers that keep it below the latest tree's centre. A buffer
# with its slower input slew adds 25 to 37 ps, so the rest is made up by one buffer more or
# not, and the root in SLVT, LVT or RVT: of those six the one landing nearest the latest tree
# is kept. A step is taken from the chain being replaced where it has one, because it depends
# on the root's input pin.
proc balance_clock_roots {estimate_arguments} {
    set block [ord::get_db_block]
    set latest 0.0
    foreach name $::clock_tree_roots {
        set root [$block findInst $name]
        set_root_vt $root SL
    }
    estimate_parasitics {*}$estimate_arguments
    foreach name $::clock_tree_roots {
        set root [$block findInst $name]
        set chain [root_chain $root]
        set bare($name) [expr {[arrival_centre [tree_flop_pins $root]] - [tcl::mathop::+ 0.0 {*}$chain]}]
        if {$bare($name) > $latest} {
            set latest $bare($name)
            set latest_tree $name
        }
        set step($name) [mean_or $chain $::cts_delay_buffer_ps]
    }
    foreach name $::clock_tree_roots {
        set removed($name) [remove_root_delays [$block findInst $name]]
        set stages($name) [expr {int(floor(($latest - $bare($name)) / $step($name)))}]
    }

    set best {}
    foreach option {{0 SL} {0 L} {0 R} {1 SL} {1 L} {1 R}} {
        lassign $option extra vt
        begin_root_edit $estimate_arguments
        foreach name $::clock_tree_roots {
            if {$name ne $latest_tree} {
                set root [$block findInst $name]
                remove_root_delays $root
                add_root_delays $root [expr {$stages($name) + $extra}]
                set_root_vt $root $vt
            }
        }
        end_root_edit $estimate_arguments
        estimate_parasitics {*}$estimate_arguments
        set target [arrival_centre [tree_flop_pins [$block findInst $latest_tree]]]
        foreach name $::clock_tree_roots {
            set error [expr {abs([arrival_centre [tree_flop_pins [$block findInst $name]]] - $target)}]
            if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 0]} {
                dict set best $name [list $error $extra $vt]
            }
        }
    }

    foreach name $::clock_tree_roots {
        set root [$block findInst $name]
        lassign [dict get $best $name] error extra vt
        if {$name eq $latest_tree} {
            set extra [expr {-$stages($name)}]
            set vt SL
        }
        begin_root_edit $estimate_arguments
        remove_root_delays $root
        add_root_delays $root [expr {$stages($name) + $extra}]
        set_root_vt $root $vt
        end_root_edit $estimate_arguments
        puts [format "clock: tree of %s, centre %.1f ps without delay, %d delay buffers of %.1f ps for %d, root in %sVT, %.1f ps from the latest" \
                  $name $bare($name) [expr {$stages($name) + $extra}] $step($name) $removed($name) $vt $error]
    }
    estimate_parasitics {*}$estimate_arguments
}

proc report_clock_roots {} {
    set block [ord::get_db_block]
    foreach name $::clock_tree_roots {
        set pins [tree_flop_pins [$block findInst $name]]
        puts [format "clock: tree of %s, centre %.1f ps after delay" $name [arrival_centre $pins]]
    }
}
