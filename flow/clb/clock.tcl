# Inula-CLB clock tree. Four trees start from the clk port buffer: one below each branch gate
# of the RTL and one below the root of the ungated registers. The leaf cells below them are
# built with the scan chains.

source $::env(BLOCK_DIR)/clock_groups.tcl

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
set tree_nets [list [$block findNet clk_ungated] [$block findNet clkbuf_port_reg_clk_net]]
foreach gate $branch_gates {
    lappend tree_nets [[$gate findITerm GCLK] getNet]
}

# Cluster buffers. The tree builder clusters the sinks of its largest tree only, and below the
# others it left last-level nets of up to 20 leaf cells over 60 um. So each tree net first gets
# buffers that drive a few leaf cells close together, and the tree is built over them.
set cluster_master [[ord::get_db] findMaster $cts_cluster_buffer]
set cluster_span [expr {round($cts_cluster_diameter * [$block getDbUnitsPerMicron])}]
set clusters 0
foreach net $tree_nets {
    if {[$net getName] eq "clkbuf_port_reg_clk_net"} {
        continue
    }
    set groups [split_sinks [sink_list $net] $cts_cluster_size $cluster_span]
    if {[llength $groups] < 2} {
        continue
    }
    foreach group $groups {
        set buffer [odb::dbInst_create $block $cluster_master "clkcluster_$clusters"]
        set output [new_clock_net "clkcluster_${clusters}_net"]
        foreach sink $group {
            [lindex $sink 0] connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        place_at_centre $buffer $group
        incr clusters
    }
}
puts "clock: $clusters cluster buffers, at most $cts_cluster_size leaf cells within $cts_cluster_diameter um each"

# Only the tree nets get a tree; each leaf cell drives its flops directly
clock_tree_synthesis \
    -clk_nets [lmap net $tree_nets {$net getName}] \
    -buf_list $cts_buffers \
    -root_buf [lindex $cts_buffers 0] \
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

# The four trees differ in depth. Delay the roots of the early ones, so that their spread of
# arrivals is centred on that of the latest tree. The global routes set them again after
# the repair.
source $::env(BLOCK_DIR)/clock_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_roots -placement
report_clock_roots

# An SRAM clock buffer drives two macro clock pins and lands later after its cluster net than a
# leaf gate does, so SRAMs on late clusters set the insertion delay and the skew. Those that
# land after 90% of the flops are fed from the net ahead of their cluster buffer, unless that
# would bring them ahead of the earliest 10%, or that net's driver is more than a cluster
# span away. A feed from a distant upper net loaded the whole branch: in a trial, 18 clusters
# below it came 60 ps late.
set flop_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
    if {[get_property [$pin instance] ref_name] ni $macro_masters} {
        lappend flop_arrivals [get_property $pin arrival_max_rise]
    }
}
set flop_arrivals [lsort -real $flop_arrivals]
set early [lindex $flop_arrivals [expr {int(0.1 * [llength $flop_arrivals])}]]
set late [lindex $flop_arrivals [expr {int(0.9 * [llength $flop_arrivals])}]]
set raised 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} {
        continue
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "NULL" || ![string match clkcluster_* [[$driver getInst] getName]]} {
        continue
    }
    set cluster [[$driver getInst] getName]
    set arrival 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
        }
    }
    set step [expr {[get_property [get_pins $cluster/Y] arrival_max_rise] - [get_property [get_pins $cluster/A] arrival_max_rise]}]
    set upper [net_driver [[[$driver getInst] findITerm A] getNet]]
    if {$upper eq "NULL"} {
        continue
    }
    lassign [[$upper getInst] getLocation] upper_x upper_y
    lassign [$inst getLocation] x y
    set distance [expr {(abs($upper_x - $x) + abs($upper_y - $y)) / double([$block getDbUnitsPerMicron])}]
    if {$arrival > $late && $arrival - $step > $early && $distance <= $cts_cluster_diameter} {
        [$inst findITerm A] connect [[[$driver getInst] findITerm A] getNet]
        puts [format "clock: %s at %.1f ps (flops %.1f to %.1f), fed from ahead of %s" \
                  [$inst getName] $arrival $early $late $cluster]
        incr raised
    }
}
puts "clock: $raised SRAM clock buffers fed from ahead of their cluster buffer"
estimate_parasitics -placement
