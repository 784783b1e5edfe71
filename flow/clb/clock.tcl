# Inula-CLB clock tree. The branch clock gates of the transmit, receive and queue paths
# are in the RTL, near the roots, so the tree builder only balances below them.

# The tree builder puts SRAM clock pins on a macro tree of their own and delays the register
# tree to match it. Take them off before the tree is built and hang them on it afterwards.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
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

# The branch gates of the RTL drive whole subtrees, so they get the strong gate cell
set gate_master [[ord::get_db] findMaster $cts_branch_gate]
foreach name {u_gate_tx.u_icg u_gate_rx.u_icg u_gate_queue.u_icg} {
    set gate [[ord::get_db_block] findInst $name]
    if {$gate eq "NULL"} {
        error "no branch clock gate $name"
    }
    $gate swapMaster $gate_master
}

clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf [lindex $cts_buffers 0] \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -balance_levels \
    -repair_clock_nets

# Each SRAM gets a clock buffer beside its pins, fed from the nearest leaf of the buffer tree
# grown from its own clock net, so that no other gate comes between them.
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
dict for {key pins} $groups {
    lassign $key inst root
    set box [[lindex $pins 0] getBBox]
    set nearest $root
    set best 1e30
    foreach net [dict get $leaves $root] {
        lassign [[[net_driver $net] getInst] getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    set name "clkbuf_macro_[llength [dict keys $groups]]_[lsearch [dict keys $groups] $key]"
    set buffer [odb::dbInst_create [ord::get_db_block] $macro_buffer $name]
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    set box [$inst getBBox]
    $buffer setLocation [expr {[$inst getOrient] eq "R0" ? [$box xMin] - 2000 : [$box xMax] + 1000}] [$box yMin]
    $buffer setPlacementStatus PLACED
}
repair_clock_nets
