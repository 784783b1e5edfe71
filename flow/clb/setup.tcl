# Inula-CLB block settings

set design clb
set clock_period_ps 1000

# synthesis
set synth_parameters {}
set clock_gate_min_width 16
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set slvt_share_max 0.35

# floorplan
# The outline is frozen with the RTL: 2:1, at 46% of the core for the synthesized cells and
# macros of the frozen RTL (458 rows), so that a late RTL fix cannot move it
set core_width 249.48
set core_rows 458
set core_margin 1.08
set macro_halo 2.0
set macro_channel_min 14.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set pdn_rail_layers {M1 M2}
set pdn_strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set pdn_strap_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 0.5}
set pdn_strap_m7 {width 0.544 spacing 0.256 pitch 21.6 offset 2.0}
# M8 spreads the current sideways from the M9 bump straps, up to 40 um at the east edge,
# so it is nearly as dense as the 1.0 um spacing of wide M8 allows
set pdn_strap_m8 {width 1.6 spacing 1.2 pitch 5.6 offset 2.0}
set pdn_strap_m9 {width 1.6 spacing 18.4 pitch 40.0 offset 10.0}
set pdn_macro_m5 {width 0.12 spacing 1.23 pitch 2.7 offset 0.6}
set pdn_macro_m7 {width 0.544 spacing 1.456 pitch 4.0 offset 0.7}

# placement
set place_density 0.60
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# routing
set route_layer_adjustment 0.25

# scan
set scan_chain_count 17
set scan_reg_clk_chain 16
set scan_no_tail_patterns {*_sync.stage*}
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_leaf 32

# clock tree
# Clock cells are SLVT: with the LVT tree the SRAM clock pins came 362 ps after the port at
# SS, and the same tree in SLVT 327 ps. The delay buffers stay LVT, since they are there to
# delay.
set cts_wire_layer M5
set cts_branch_gate ICGx5_ASAP7_75t_SL
set cts_macro_buffer BUFx12f_ASAP7_75t_SL
set cts_leaf_gate ICGx5_ASAP7_75t_SL
set cts_port_buffer BUFx12f_ASAP7_75t_SL
set cts_leaf_buffer BUFx6f_ASAP7_75t_SL
set cts_leaf_sinks 16
set cts_leaf_span 28
set cts_delay_buffer BUFx4f_ASAP7_75t_L
set cts_delay_buffer_ps 25
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
# A cluster buffer drives a few leaf cells within 20 um. A BUFx4f does that for a third of
# a BUFx12f's internal power, and its lighter input pin also narrowed the skew.
set cts_cluster_buffer BUFx4f_ASAP7_75t_SL
set cts_cluster_size 8
set cts_cluster_diameter 20

# The ECO round sizes the leaf clock gates and the cluster buffers to their routed load: each
# takes the first of its sizes whose worst sink slew stays within clock_driver_slew_ps in every
# scene. On release-7's block, 50 ps gave 439 ICGx2, 250 ICGx3, 75 ICGx4 and 19 ICGx5, and
# 109 BUFx2, 51 BUFx3 and 60 BUFx4f.
set leaf_gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5}
set cluster_buffer_sizes {BUFx2 BUFx3 BUFx4f}
set clock_driver_slew_ps 50

# timing repair
set setup_margin_ps 20
set slew_margin_percent 15
set hold_margin_ps 10
set hold_buffer_percent 25

# power recovery on the routed block
# The flow's extraction reads setup about 4 ps better than sign-off's, and sign-off must
# keep 10 ps.
set recover_slack_ps 60
set recover_setup_floor_ps 18
