# Inula-CLB clock tree. Four trees start from the clk port buffer: one below each branch gate
# of the RTL and one below the root of the ungated registers. The leaf cells below them are
# built with the scan chains.

set block [ord::get_db_block]

# The tree builder puts SRAM clock pins on a macro tree of their own and delays the register
# tree to match it. Take them off before the tree is built and hang them on it afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    foreach pin {clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend macro_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "clock: [llength $macro_clock_pins] SRAM clock pins taken off their nets"

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Branch gates
set branch_master [[ord::get_db] findMaster $cts_branch_gate]
set branch_gates {}
foreach name {u_gate_tx.u_icg u_gate_rx.u_icg u_gate_queue.u_icg} {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "no branch clock gate $name"
    }
    $gate swapMaster $branch_master
    lappend branch_gates $gate
}
set ungated_root [$block findInst clkbuf_ungated]
set tree_roots [concat $ungated_root $branch_gates]
set tree_nets [list [$block findNet clk_ungated] [$block findNet clkbuf_port_reg_clk_net]]
foreach gate $branch_gates {
    lappend tree_nets [[$gate findITerm GCLK] getNet]
}

# Only the tree nets get a tree; each leaf cell drives its cluster directly
clock_tree_synthesis \
    -clk_nets [lmap net $tree_nets {$net getName}] \
    -buf_list $cts_buffers \
    -root_buf [lindex $cts_buffers 0] \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets


proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Nets that feed leaf cells: the last nets of the buffer tree grown from a tree net
proc buffer_tree_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set children {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && ![string match clkleaf_* [$inst getName]]} {
                set child [[$inst findITerm Y] getNet]
                if {$child ne "NULL"} {
                    lappend children $child
                }
            }
        }
        if {![llength $children]} {
            lappend leaves $net
        }
        lappend queue {*}$children
    }
    return $leaves
}

# Each SRAM gets a clock buffer beside its clock pins, fed from the nearest last net of the
# tree that it was taken from, so that it sits one cell below the tree like a flop.
set macro_buffer [[ord::get_db] findMaster $cts_macro_buffer]
set groups {}
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    dict lappend groups [list [$iterm getInst] $root] $iterm
}
set leaves {}
dict for {key pins} $groups {
    set root [lindex $key 1]
    if {![dict exists $leaves $root]} {
        dict set leaves $root [buffer_tree_leaves $root]
    }
}
set index 0
dict for {key pins} $groups {
    lassign $key inst root
    set pin_box [[lindex $pins 0] getBBox]
    set nearest $root
    set best 1e30
    foreach net [dict get $leaves $root] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    set name "clkbuf_macro_$index"
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set net [new_clock_net "${name}_net"]
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    set box [$inst getBBox]
    $buffer setLocation [expr {[$inst getOrient] eq "R0" ? [$box xMin] - 2000 : [$box xMax] + 1000}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    incr index
}
repair_clock_nets

# The four trees differ in depth. Delay the roots of the early ones by a chain of buffers,
# so that the mean arrival at their flops meets that of the latest tree.
proc tree_flop_pins {root} {
    set pins {}
    set queue [list [[$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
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
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / max([llength $pins], 1)}]
}

estimate_parasitics -placement
set latest 0.0
foreach root $tree_roots {
    set tree_pins($root) [tree_flop_pins $root]
    set arrival($root) [mean_arrival $tree_pins($root)]
    set latest [expr {max($latest, $arrival($root))}]
}
set delay_master [[ord::get_db] findMaster $cts_delay_buffer]
foreach root $tree_roots {
    set stages [expr {int(round(($latest - $arrival($root)) / $cts_delay_buffer_ps))}]
    puts [format "clock: tree of %s, mean arrival %.1f ps, %d delay buffers" [$root getName] $arrival($root) $stages]
    lassign [$root getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set input [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]]
        set name "clkdelay_[$root getName]_$stage"
        set buffer [odb::dbInst_create $block $delay_master $name]
        set net [new_clock_net ${name}_net]
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $net
        $input connect $net
        $buffer setLocation [expr {$x - 1000 * ($stage + 1)}] $y
        $buffer setPlacementStatus PLACED
    }
}
estimate_parasitics -placement
foreach root $tree_roots {
    puts [format "clock: tree of %s, mean arrival %.1f ps after delay" [$root getName] [mean_arrival $tree_pins($root)]]
}
