# Inula-CLB sign-off configuration
include = "signoff/clb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/clb/1_synth.v"
odb = "build/clb/6_final.odb"
gds = "build/clb/6_final.gds"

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

[power]
workload = "test=workload"
