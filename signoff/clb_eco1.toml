# Inula-CLB sign-off configuration, release 1.2: ECO 1 on the release 1.1 database
include = "signoff/clb.limits.toml"
design = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# The ECO adds one gate to release 1.1's routed block. Its boundary, clock tree and every
# placed cell stay as released.
[frozen]
start = "build/clb/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 adds one gate on a site that fill held, and reroutes only the gate's three nets"

# One AND2 between the counter's event register and its old next state
[[goal]]
figure = "cells_added"
max = 1

# The gate goes on a site that fill held, so no placed cell makes way
[[goal]]
figure = "cells_moved"
max = 0

# The gate's three nets: the old next state, now ending at the gate, the nak register's QN
# with the gate as a new load, and the gate's output to the register
[[goal]]
figure = "nets_rerouted"
max = 3

# modes
[[mode]]
name = "func"
sdc = ["constraints/clb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clb_shift.sdc"]

# Scan ports carry no functional data, but they keep a budget in the functional mode
# too: half the period of the clock that shifts each chain, as in the shift mode.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# SRAM macros, with our own models of the LEF's pins
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test enables of synthesis clock gates are added by the flow after synthesis"

# register port crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through clb_reset_sync in each domain"

# The register port's four-phase handshake: request and acknowledge levels cross through
# clb_sync, and the request fields and read data are held stable while they are taken
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_level", "request_level"]
reason = "four-phase request and acknowledge levels, each through a two-stage clb_sync"

[[crossing]]
scheme = "qualified"
from = ["read_data"]
to = ["reg_rdata"]
reason = "read data held from the core's acknowledge until the request falls; reg_rdata is loaded on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_wdata", "request_write"]
reason = "request fields held from the request until the acknowledge is seen; the core takes them on the synchronized request"

[power]
workload = "test=workload"

# The ack valid bit is set in every frame the bridge sends (frame format, live header), so its
# transmit register holds a constant and synthesis ties the port bit
[[allow]]
what = "constant_output"
names = ["phy_tx_data[489]"]
reason = "the frame format sets ack valid in every frame sent in INIT or RUN, and the bridge sends no other frames"
