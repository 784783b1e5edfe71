# Inula-CLB crossings and asynchronous inputs, the same in both modes

# clk and reg_clk are asynchronous. The register request and acknowledge pass through
# two-stage synchronizers, and the fields beside them are held stable for the whole handshake,
# so each crossing needs only a bound of one core period on its wire and logic.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Crossing from reg_clk, as above: hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Crossing to reg_clk: the acknowledge and the held read data, bounded like the request
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Crossing to reg_clk, as above: hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# The resets are asserted asynchronously and released through the reset synchronizers,
# so their inputs have no clock and get the crossing bound instead.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Asynchronous reset inputs, as above: no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
