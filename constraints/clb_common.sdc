# Inula-CLB constraints shared by both modes, sourced after the clocks and case analysis

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [get_ports {phy_tx_valid phy_tx_data[*]}]
set_load 10.0 [get_ports {chi_rx*_lcrdv chi_tx*_flitv chi_tx*_flit[*]}]
set_load 5.0 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival reg_clk]

# port groups
set phy_inputs [get_ports {phy_rx_valid phy_rx_data[*] phy_link_up}]
set phy_outputs [get_ports {phy_tx_valid phy_tx_data[*]}]
set chi_inputs [get_ports {chi_rx*_flitv chi_rx*_flit[*] chi_tx*_lcrdv}]
set chi_outputs [get_ports {chi_rx*_lcrdv chi_tx*_flitv chi_tx*_flit[*]}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set port_scan_input [get_ports {scan_in[16]}]
set port_scan_output [get_ports {scan_out[16]}]
