# Inula-CLB clock tree. The branch clock gates of the transmit, receive and queue paths
# are in the RTL, near the roots, so the tree builder only balances below them.

# The tree builder puts SRAM clock pins on a macro tree of their own, clocked well before the
# flops. Take them off every net that also clocks flops, and hang them on the register tree after.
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
        set net [$iterm getNet]
        set flops [clock_net_flops $net]
        if {[llength $flops]} {
            lappend macro_clock_pins [list $iterm $flops]
            $iterm disconnect
        }
    }
}
puts "clock: [llength $macro_clock_pins] SRAM clock pins taken off the register tree"

clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf [lindex $cts_buffers 0] \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -balance_levels \
    -repair_clock_nets

# Each SRAM clock pin joins the leaf net of the nearest flop that shared its clock net
foreach entry $macro_clock_pins {
    lassign $entry iterm flops
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set nearest ""
    set best 1e30
    foreach flop $flops {
        lassign [[$flop getInst] getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $flop
        }
    }
    $iterm connect [$nearest getNet]
}
