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

# The replay row stands under the staging band. Where that leaves the south band too short
# for rows with taps, the row is flush with the south edge and the PHY logic takes the columns.
set replay_y [snap_down [expr {$core_y1 - $staging_height - $replay_height}] $macro_grid]
if {$replay_y - $core_y0 < $macro_channel_min} {
    set replay_y [snap_down [expr {$core_y0 + $macro_grid}] $macro_grid]
}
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
set pair_a_x [expr {floor($pair_a_x / $macro_grid) * $macro_grid}]
set pair_b_x [expr {floor($pair_b_x / $macro_grid) * $macro_grid}]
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
set staging_y [snap_down [expr {$core_y1 - $staging_height}] $macro_grid]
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
set queue_top_y [snap_down [expr {$core_y1 - $queue_height}] $macro_grid]
set queue_low_y [expr {$queue_top_y - $queue_height}]
foreach inst [lrange $queues 0 4] slot $rx_slots {
    lassign $slot x orient
    put_macro $inst $x $queue_top_y $orient
}
foreach inst [lrange $queues 5 9] slot $rx_slots {
    lassign $slot x orient
    put_macro $inst $x $queue_low_y $orient
}

# Pins follow the data. Control channels sit next to the seam over the control queues,
# DAT bits run outward from it, and the PHY words put their header and CRC bits at the seam.
set pin_gap 1.0
set control_end [expr {$pair_a_x + 2 * $replay_width}]
set control_span [expr {$control_end - $seam}]

set chi_rx_control {}
set chi_tx_control {}
foreach {network width} {req 128 snp 96 rsp 64} {
    lappend chi_rx_control chi_rx${network}_flitv chi_rx${network}_lcrdv {*}[bus_bits chi_rx${network}_flit [expr {$width - 1}] 0]
    lappend chi_tx_control chi_tx${network}_flitv chi_tx${network}_lcrdv {*}[bus_bits chi_tx${network}_flit [expr {$width - 1}] 0]
}
place_edge_pins $chi_rx_control north [expr {$seam + $pin_gap}] $control_end
place_edge_pins $chi_tx_control north [expr {$seam - $pin_gap}] [expr {$seam - $control_span}]

set chi_rx_dat [list chi_rxdat_flitv chi_rxdat_lcrdv {*}[bus_bits chi_rxdat_flit 319 0]]
set chi_tx_dat [list chi_txdat_flitv chi_txdat_lcrdv {*}[bus_bits chi_txdat_flit 319 0]]
place_edge_pins $chi_rx_dat north [expr {$control_end + $pin_gap}] [expr {$core_x1 - $pin_gap}]
place_edge_pins $chi_tx_dat north [expr {$seam - $control_span - $pin_gap}] [expr {$core_x0 + $pin_gap}]

place_edge_pins {clk} south $seam $seam
place_edge_pins [list phy_tx_valid {*}[bus_bits phy_tx_data 511 0]] south [expr {$seam + $pin_gap}] [expr {$core_x1 - $pin_gap}]
place_edge_pins [list phy_rx_valid phy_link_up {*}[bus_bits phy_rx_data 511 0]] south [expr {$seam - $pin_gap}] [expr {$core_x0 + $pin_gap}]

# West edge, below the queue macros: scan chains from the bottom, then test and reset, then the register port
set west_pins {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west_pins scan_en test_mode rst_n reg_clk reg_rst_n reg_req reg_we \
    {*}[bus_bits reg_addr 7 0] {*}[bus_bits reg_wdata 31 0] reg_ack {*}[bus_bits reg_rdata 31 0]
place_edge_pins $west_pins west [expr {$core_y0 + $pin_gap}] [expr {$queue_low_y - $pin_gap}]
