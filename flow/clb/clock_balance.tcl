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

proc remove_root_delays {root} {
    set input [clock_pin_of $root in]
    set removed 0
    while {1} {
        set net [$input getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match clkdelay_* [[$driver getInst] getName]]} {
            break
        }
        set buffer [$driver getInst]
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

# Delay and length of the chain ahead of a root, from the chain's input to the root's input
proc root_chain {root} {
    set input [clock_pin_of $root in]
    set start $input
    set length 0
    while {1} {
        set driver NULL
        foreach iterm [[$start getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match clkdelay_* [[$driver getInst] getName]]} {
            break
        }
        set start [[$driver getInst] findITerm A]
        incr length
    }
    if {$start eq $input} {
        return {0.0 0}
    }
    set arrival [lmap iterm [list $input $start] {
        get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
    }]
    return [list [expr {[lindex $arrival 0] - [lindex $arrival 1]}] $length]
}

# Parasitics must be estimated before the call, with propagated clocks. The present chains
# are taken out of each tree's centre and replaced by new ones.
proc balance_clock_roots {} {
    set block [ord::get_db_block]
    set latest 0.0
    foreach name $::clock_tree_roots {
        set root [$block findInst $name]
        lassign [root_chain $root] delay length
        set bare($name) [expr {[arrival_centre [tree_flop_pins $root]] - $delay}]
        set latest [expr {max($latest, $bare($name))}]

        # A chain's delay per buffer depends on the root's input pin, so it is taken from the
        # chain being replaced where there is one
        set step($name) $::cts_delay_buffer_ps
        if {$length > 0} {
            set step($name) [expr {$delay / $length}]
        }
    }
    foreach name $::clock_tree_roots {
        set removed($name) [remove_root_delays [$block findInst $name]]
        set stages [expr {int(round(($latest - $bare($name)) / $step($name)))}]
        puts [format "clock: tree of %s, centre %.1f ps without delay, %d delay buffers of %.1f ps for %d" \
                  $name $bare($name) $stages $step($name) $removed($name)]
        add_root_delays [$block findInst $name] $stages
    }
}

proc report_clock_roots {} {
    set block [ord::get_db_block]
    foreach name $::clock_tree_roots {
        set pins [tree_flop_pins [$block findInst $name]]
        puts [format "clock: tree of %s, centre %.1f ps after delay" $name [arrival_centre $pins]]
    }
}
