# Inula-CLB sign-off configuration
include = "signoff/clb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/clb/1_synth.v"
odb = "build/clb/6_final.odb"
gds = "build/clb/6_final.gds"

# The chiplet floorplan around the block is that of release 1.0: the outline and every pin's
# shape, edge and order. make builds release 1.0's floorplan database from its commit.
[frozen]
start = "build/release-1.0/clb/2_1_floorplan.odb"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.1 moves macros and cells inside the block and leaves its boundary as released"

# Power recovery of release 1.3. In release 1.2's sign-off run the workload drew 127.97 mW,
# of which 15.85 mW in standard cells and 5.16 mW in the clock group (tree buffers and clock
# gates). The planned build takes about 28% off that group (smaller and fewer cluster and leaf
# drivers, measured at the clock-tree stage) and a little off the registers by threshold
# voltage, about 1.5 mW in this window, so the block must come to 126.5 mW at most.
[[goal]]
figure = "power_mw"
max = 126.5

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

# The design rule manual's spacing rules at short edges on M1 to M3, M8 and M9, on the whole
# die: the kit's deck drops these markers (signoff/short_edges.drc says how)
[decks]
own = ["signoff/short_edges.drc"]

# The ack valid bit is set in every frame the bridge sends (frame format, live header), so its
# transmit register holds a constant and synthesis ties the port bit
[[allow]]
what = "constant_output"
names = ["phy_tx_data[489]"]
reason = "the frame format sets ack valid in every frame sent in INIT or RUN, and the bridge sends no other frames"
