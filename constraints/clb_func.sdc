# Inula-CLB functional mode, in ps and fF

# core clock, from the PHY
create_clock -name clk -period 1000 [get_ports clk]

# register-port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Scan shift and the reset-synchronizer bypass are off in functional operation
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] clb_common.sdc]

# clk: PHY
set_input_delay -max 400 {*}$core_edge $phy_inputs
set_input_delay -min 0 {*}$core_edge $phy_inputs
set_output_delay -max 400 {*}$core_edge $phy_outputs
set_output_delay -min 0 {*}$core_edge $phy_outputs

# clk: CHI
set_input_delay -max 550 {*}$core_edge $chi_inputs
set_input_delay -min 0 {*}$core_edge $chi_inputs
set_output_delay -max 550 {*}$core_edge $chi_outputs
set_output_delay -min 0 {*}$core_edge $chi_outputs

# reg_clk: register port
set_input_delay -max 5000 {*}$port_edge $reg_inputs
set_input_delay -min 0 {*}$port_edge $reg_inputs
set_output_delay -max 5000 {*}$port_edge $reg_outputs
set_output_delay -min 0 {*}$port_edge $reg_outputs

# clk: scan chains 0 to 15, whose last registers and first scan inputs sit anywhere in the core
set_input_delay -max 500 {*}$core_edge $core_scan_inputs
set_input_delay -min 0 {*}$core_edge $core_scan_inputs
set_output_delay -max 500 {*}$core_edge $core_scan_outputs
set_output_delay -min 0 {*}$core_edge $core_scan_outputs

# reg_clk: scan chain 16
set_input_delay -max 5000 {*}$port_edge $port_scan_input
set_input_delay -min 0 {*}$port_edge $port_scan_input
set_output_delay -max 5000 {*}$port_edge $port_scan_output
set_output_delay -min 0 {*}$port_edge $port_scan_output

source [file join [file dirname [info script]] clb_crossings.sdc]
