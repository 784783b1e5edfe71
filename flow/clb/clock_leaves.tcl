# Inula-CLB clock leaves, built before the scan chains are stitched. Every flop is placed one
# leaf cell below a buffer tree: a synthesis clock gate for enabled registers, else a leaf
# buffer. The chains are then stitched leaf by leaf, so that neighbours in a chain share a leaf.

source $::env(BLOCK_DIR)/clock_groups.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# Put a cell of the given master between a net and all its present sinks
proc drive_sinks_through {net master name} {
    set cell [odb::dbInst_create [ord::get_db_block] $master $name]
    set output [new_clock_net ${name}_net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $output
        }
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    return $cell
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

# Synthesis gates drive up to a few hundred flops each, and the tree builder would put two
# or three buffer levels below each of them. Each gate is cloned so that every copy drives
# one placement cluster of flops directly, which takes those levels out of the insertion delay.
set leaf_master [[ord::get_db] findMaster $cts_leaf_gate]
set leaf_span [expr {round($cts_leaf_span * [$block getDbUnitsPerMicron])}]
set leaf_nets {}
set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate in $branch_gates} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    $gate swapMaster $leaf_master
    set index 0
    foreach group [split_sinks [sink_list $gated] $cts_leaf_sinks $leaf_span] {
        if {$index == 0} {
            set leaf $gate
            lappend leaf_nets $gated
        } else {
            set leaf [odb::dbInst_create $block $leaf_master "[$gate getName]_leaf$index"]
            foreach pin {CLK ENA SE} {
                [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [new_clock_net "[$gated getName]_leaf$index"]
            [$leaf findITerm GCLK] connect $net
            foreach sink $group {
                [lindex $sink 0] connect $net
            }
            lappend leaf_nets $net
            incr clones
        }
        place_at_centroid $leaf $group
        incr index
    }
}
puts "clock: $clones clones of synthesis clock gates, at most $cts_leaf_sinks flops within $cts_leaf_span um each"

# Port buffers, so that the driver outside sees one pin and not the wire to the tree
set port_master [[ord::get_db] findMaster $cts_port_buffer]
foreach port {clk reg_clk} {
    set bterm [$block findBTerm $port]
    set buffer [drive_sinks_through [$bterm getNet] $port_master "clkbuf_port_$port"]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 4000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_location($port) [list $x $y]
}

# The ungated registers get a root cell of their own, so that the four trees start from one
# net. The tree builder places each root in the middle of its sinks.
set clk_port [[$block findInst clkbuf_port_clk] findITerm Y]
set ungated_root [odb::dbInst_create $block $port_master clkbuf_ungated]
set ungated [new_clock_net clk_ungated]
foreach iterm [[$clk_port getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $branch_gates} {
        $iterm connect $ungated
    }
}
[$ungated_root findITerm A] connect [$clk_port getNet]
[$ungated_root findITerm Y] connect $ungated
lassign $port_location(clk) x y
$ungated_root setLocation $x [expr {$y + 1000}]
$ungated_root setPlacementStatus PLACED

# Flops that hang straight on a tree net get a leaf buffer per cluster, so that every flop
# sits one leaf cell below the tree, as the gated ones do.
set tree_nets [list $ungated [[[$block findInst clkbuf_port_reg_clk] findITerm Y] getNet]]
foreach gate $branch_gates {
    lappend tree_nets [[$gate findITerm GCLK] getNet]
}
set leaf_buffer [[ord::get_db] findMaster $cts_leaf_buffer]
set leaf_buffers 0
foreach net $tree_nets {
    set flops {}
    foreach sink [sink_list $net] {
        if {[regexp {^(SDF|DFF|ASYNC)} [[[[lindex $sink 0] getInst] getMaster] getName]]} {
            lappend flops $sink
        }
    }
    foreach group [split_sinks $flops $cts_leaf_sinks $leaf_span] {
        if {![llength $group]} {
            continue
        }
        set name "clkleaf_[$net getName]_$leaf_buffers"
        set buffer [odb::dbInst_create $block $leaf_buffer $name]
        set output [new_clock_net ${name}_net]
        foreach sink $group {
            [lindex $sink 0] connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        place_at_centroid $buffer $group
        incr leaf_buffers
    }
}
puts "clock: $leaf_buffers leaf buffers for flops on tree nets"

