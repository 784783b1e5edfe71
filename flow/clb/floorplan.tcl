# Inula-CLB macro and pin placement

# The receive path takes the west half and the transmit path the east half, mirrored about the seam.
set seam [expr {($core_x0 + $core_x1) / 2.0}]
set macro_grid 0.048

proc mirror_x {x width} {
    return [expr {2.0 * $::seam - $x - $width}]
}

proc mirror_orient {orient} {
    return [expr {$orient eq "R0" ? "MY" : "R0"}]
}

# macros, by master and name
set replay [find_macros fakeram_256x128 *u_replay*]
set staging [find_macros fakeregfile_64x64 *u_tx_stage*]
set queues {}
foreach {network count} {dat 5 req 2 snp 2 rsp 1} {
    set found [find_macros fakeregfile_128x64 *u_rx_queue*$network*]
    if {[llength $found] != $count} {
        error "expected $count $network queue macros, found [llength $found]"
    }
    lappend queues {*}$found
}
if {[llength $replay] != 4 || [llength $staging] != 5} {
    error "expected 4 replay and 5 staging macros, found [llength $replay] and [llength $staging]"
}
set replay_width [macro_width [lindex $replay 0]]
set replay_height [macro_height [lindex $replay 0]]
set staging_width [macro_width [lindex $staging 0]]
set staging_height [macro_height [lindex $staging 0]]
set queue_width [macro_width [lindex $queues 0]]
set queue_height [macro_height [lindex $queues 0]]

# Transmit columns, from the seam: seam column, replay pair A (slices 3 and 2), middle column,
# replay pair B (slices 1 and 0), east column. The pair members stand back to back, pins outward.
set column_free [expr {$core_x1 - $seam - 4 * $replay_width}]
set seam_column [expr {max(0.36 * $column_free, 2 * $staging_width + 2.0)}]
set middle_column [expr {0.52 * ($column_free - $seam_column)}]
set east_column [expr {$column_free - $seam_column - $middle_column}]
set pair_a_x [expr {$seam + $seam_column}]
set pair_b_x [expr {$pair_a_x + 2 * $replay_width + $middle_column}]
set pair_a_x [expr {floor($pair_a_x / $macro_grid) * $macro_grid}]
set pair_b_x [expr {floor($pair_b_x / $macro_grid) * $macro_grid}]

# Pins follow the data. Control channels sit next to the seam over the control queues,
# DAT bits run outward from it, and the PHY words put their header and CRC bits at the seam.
# The pins are frozen with release 1.0: every position below follows from the columns, which
# the port strips leave alone, and the west pins end where the receive queues ended then.
set control_end [expr {$pair_a_x + 2 * $replay_width}]
set pin_west_top [expr {[snap_down [expr {$core_y1 - $queue_height}] $macro_grid] - $queue_height}]
source $::env(BLOCK_DIR)/floorplan_pins.tcl

# Port strips: rows along the north and south edges for the port registers, between the pins
# and the macros, as deep as the registers per micron of edge need (port_strip.tcl). The
# macros stand back from the pin edges by the strip and their halo.
source $::env(BLOCK_DIR)/port_strip.tcl
set strip_rows [strip_rows [strip_ports] $seam $strip_port_buffer_um]
set strip_north [expr {[dict get $strip_rows north] * $kit_row_height}]
set strip_south [expr {[dict get $strip_rows south] * $kit_row_height}]
set macro_top [expr {$core_y1 - $strip_north - $macro_halo}]
set macro_bottom [expr {$core_y0 + $strip_south + $macro_halo}]
puts "strip: north [format %.2f $strip_north] um, south [format %.2f $strip_south] um"
set floorplan_record [dict create strip_rows $strip_rows]

# The replay row stands on the south strip, under the PHY transmit pins
set replay_y [expr {ceil($macro_bottom / $macro_grid - 1e-6) * $macro_grid}]
foreach {space size} [list "middle column" $middle_column "east column" $east_column] {
    if {$size < $macro_channel_min} {
        error "the core is too narrow: the $space is [format %.2f $size] um"
    }
}
# The replay pins are 24 nm squares on the LEF's left edge, on a 48 nm pitch. The router
# reaches them only where M4 and M5 tracks (48 nm pitch, 12 nm offset) cross them, so the
# pin edge of each macro is put on a track. A mirrored macro stands 40 nm off its partner.
proc on_tracks {x orient width} {
    set pin [expr {$orient eq "R0" ? 0.012 : $width - 0.012}]
    return [expr {ceil(($x + $pin - 0.012) / 0.048 - 1e-6) * 0.048 + 0.012 - $pin}]
}
put_macro [lindex $replay 3] $pair_a_x $replay_y R0
put_macro [lindex $replay 2] [on_tracks [expr {$pair_a_x + $replay_width}] MY $replay_width] $replay_y MY
put_macro [lindex $replay 1] $pair_b_x $replay_y R0
put_macro [lindex $replay 0] [on_tracks [expr {$pair_b_x + $replay_width}] MY $replay_width] $replay_y MY

# Staging macros in the north band, over the columns and clear of the replay row:
# slice 0 flush with the east edge, 1 and 2 over the middle column, 3 and 4 over the seam column.
set middle_center [expr {$pair_a_x + 2 * $replay_width + $middle_column / 2.0}]
set seam_center [expr {$seam + $seam_column / 2.0}]
set band_slots [list \
    [list [expr {$core_x1 - $staging_width}] R0] \
    [list $middle_center MY] \
    [list [expr {$middle_center - $staging_width}] R0] \
    [list $seam_center MY] \
    [list [expr {$seam_center - $staging_width}] R0]]
set staging_y [snap_down [expr {$macro_top - $staging_height}] $macro_grid]
# The staging macros stand beside the replay columns, so the two must not overlap in height
if {$staging_y < $replay_y + $replay_height - 1e-6} {
    error "the port strips leave the staging band [format %.3f [expr {$replay_y + $replay_height - $staging_y}]] um over the replay row"
}
foreach inst $staging slot $band_slots {
    lassign $slot x orient
    put_macro $inst $x $staging_y $orient
}

# Receive queues in the mirrored slots, in two rows: DAT on top, then REQ, SNP and RSP.
# The pair next to the seam moves west until it keeps a channel from the staging pair.
set rx_slots {}
foreach slot $band_slots {
    lassign $slot x orient
    lappend rx_slots [list [mirror_x $x $queue_width] [mirror_orient $orient]]
}
set seam_gap [expr {[lindex $band_slots 4 0] - ([lindex $rx_slots 4 0] + $queue_width)}]
set shift [expr {max(0.0, $macro_channel_min - $seam_gap)}]
foreach index {3 4} {
    lset rx_slots $index 0 [expr {[lindex $rx_slots $index 0] - $shift}]
}
if {[lindex $rx_slots 3 0] - ([lindex $rx_slots 2 0] + $queue_width) < $macro_channel_min} {
    error "the core is too narrow for the receive queue pairs"
}
set queue_top_y [snap_down [expr {$macro_top - $queue_height}] $macro_grid]
set queue_low_y [expr {$queue_top_y - $queue_height}]
# The west pins run up to where the low queue row ended in release 1.0. Where the strip has
# moved the row down in front of them, the west column stands a channel off the edge.
if {$pin_west_top - $pin_gap > $queue_low_y - $macro_halo} {
    lset rx_slots 0 0 [expr {[lindex $rx_slots 0 0] + $macro_channel_min}]
    if {[lindex $rx_slots 1 0] - ([lindex $rx_slots 0 0] + $queue_width) < $macro_channel_min} {
        error "the west queue column leaves no channel to its neighbour"
    }
}
foreach inst [lrange $queues 0 4] slot $rx_slots {
    lassign $slot x orient
    put_macro $inst $x $queue_top_y $orient
}
foreach inst [lrange $queues 5 9] slot $rx_slots {
    lassign $slot x orient
    put_macro $inst $x $queue_low_y $orient
}

