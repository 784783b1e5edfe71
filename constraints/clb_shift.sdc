# Inula-CLB scan shift mode, in ps and fF

# core clock, slowed to the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# register-port clock, at the same shift rate
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# The reset synchronizers are bypassed, so the resets come straight from their ports
set_case_analysis 1 [get_ports test_mode]
# Both resets are held inactive while the chains shift. With the bypass they would otherwise
# reach reg_ack without a register, a path no pair of half-period budgets can meet.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# Every scan flop takes its scan input. OpenSTA passes no clock through a clock gate whose test
# enable is held at 1, so the implementation flow sets ::scan_enable_free and times scan_en as
# an input instead, which keeps the gated registers timed and repaired.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 1 [get_ports scan_en]
}

source [file join [file dirname [info script]] clb_common.sdc]

# clk: every port of the core clock, half the shift period outside
set core_inputs [concat $phy_inputs $chi_inputs $core_scan_inputs]
set core_outputs [concat $phy_outputs $chi_outputs $core_scan_outputs]
set_input_delay -max 5000 {*}$core_edge $core_inputs
set_input_delay -min 0 {*}$core_edge $core_inputs
set_output_delay -max 5000 {*}$core_edge $core_outputs
set_output_delay -min 0 {*}$core_edge $core_outputs

# reg_clk: register port and scan chain 16
set port_inputs [concat $reg_inputs $port_scan_input]
set port_outputs [concat $reg_outputs $port_scan_output]
set_input_delay -max 5000 {*}$port_edge $port_inputs
set_input_delay -min 0 {*}$port_edge $port_inputs
set_output_delay -max 5000 {*}$port_edge $port_outputs
set_output_delay -min 0 {*}$port_edge $port_outputs

# scan_en in the implementation flow only, at the edge of both clocks. It meets the crossing
# bound to the other clock's registers, so no delay outside the block is given.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set_input_delay 0 {*}$core_edge [get_ports scan_en]
    set_input_delay 0 {*}$port_edge [get_ports scan_en] -add_delay
}

source [file join [file dirname [info script]] clb_crossings.sdc]
