# Inula-CLB pins, as placed in release 1.0. Sourced by floorplan.tcl, which sets seam,
# control_end and pin_west_top.
set pin_gap 1.0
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
place_edge_pins $west_pins west [expr {$core_y0 + $pin_gap}] [expr {$pin_west_top - $pin_gap}]
