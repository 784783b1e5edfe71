# Inula-CLB

Inula-CLB is the coherent die-to-die link bridge of a server compute chiplet.
On its north side it is a CHI node with four credited channels each way (REQ,
SNP, RSP, DAT); on its south side it sends and receives one 512-bit frame per
core cycle through a 32-lane, 16 GT/s die-to-die PHY. Every frame carries one
DAT flit and one control flit, protected by a CRC-16 and a go-back-N replay
over 256 frames. The block is implemented flat in ASAP7 at 1.0 GHz, with 19
SRAM macros (replay buffer, transmit staging and receive queues).

![floorplan](runs/clb_floorplan.png)

The routed block of release 1.0: receive half west, transmit half east, the
four replay macros on the south edge of the transmit half with the DAT staging
macros above them, and the ten receive queues in two rows in the north-west.
The PHY is on the south edge and the mesh on the north edge. Drawn by `make
floorplan-picture`; `runs/clb_route.png` shows the upper routing layers.

## Release 1.0

Release 1.0 is tag `v1.0`. Its block was built by `make signoff
NUM_THREADS=8` in a fresh clone with an empty build folder (run `release-1`,
`runs/release_1.rst`). The clone started at commit 3eb1cb6 and was moved
forward twice while it ran, to e83c714 (ECO round) and cd301d5 (Vt swap
stage), each time rerunning the stages whose inputs had changed. The figures
below come from that build at commit cd301d5. `v1.0` adds only these records,
the regenerated reports and `runs/signoff.csv`, no design or flow file.

**Sign-off: SIGNOFF PASS**, 27 checks in both modes at SS, TT and FF. The
project's own checks pass apart from one: the hand-off timing model misses the
block's own hold slack at FF on 22 ports by more than the check's tolerance
(`signoff/pending`, integration notes). Every figure with its limit is in the
sign-off report, `doc/signoff_report.rst`, generated from the run's reports.

| target | limit | result, run `release-1` at cd301d5 | from |
|---|---|---|---|
| throughput, frames per cycle each way | 1.0 | 1.0 tx, 1.0 rx | sign-off `bench`, run `test=workload` |
| latency CHI input register to PHY | at most 6 cycles | 5 | sign-off `bench`, run `test=latency` |
| latency PHY to CHI output | at most 7 cycles | 6 | sign-off `bench`, run `test=latency` |
| setup and hold, func and shift, SS and FF, extracted | slack not negative | setup +15.0 ps, hold +4.2 ps, 39 of 39 items | sign-off `slack` |
| insertion delay at SS (FF) | at most 350 ps | 299.7 ps (211.2 ps) over the flops; 313.1 ps (216.2 ps) with the SRAM clock pins (estimate) | `make measure` |
| skew at SS (FF) | at most 80 ps | 61.5 ps (51.6 ps) over the flops; 75.0 ps (56.6 ps) with the SRAM clock pins (estimate) | `make measure` |
| hold buffers | under 10% of cell area | 6.65% | `make measure` |
| SLVT share | at most 35% of cells | 8.07% | `make measure` |
| idle power over full load, standard cells | at most 15% | 10.1% (2.80 over 27.74 mW at TT) | `make power-ratio` |
| outline and utilization | 2:1, 46% at the floorplan | frozen core 249.48 x 123.66 um, die 31,661 um2; 45.7% at the floorplan, 51.6% routed | `make check-floorplan`, `make measure` |
| cells | at most 58,000 | 28,520 synthesized, 38,665 routed | sign-off `size`, `make measure` |
| routing, DRC, LVS, equivalence, gate-level bench | pass | pass | sign-off |
| static IR drop | at most 3% per rail | 2.03% VDD, 2.35% VSS (estimate, SRAM power) | sign-off `ir` |
| clock slew at TT, port registers off the mean arrival | at most 60 ps, at most 50 ps | 31.2 ps, 28.2 ps | sign-off `clocks` |
| signal slew at SS | at most 0.32 ns | 0.302 ns | sign-off `electrical` |
| power, workload run at TT | reported | 128.2 mW, of it 111.9 mW SRAM (estimate: Liberty figure plus `power.macro_mw`) | sign-off `power` |

## State

Closed: the block signs off, and every target of the specification is met
with the SRAM clock pins counted. The clock cells are SLVT, the four clock
trees are balanced by buffer count and root Vt, and the SRAM clock feed is
built in the clock stage (`runs/clock_3.rst`). `LOST_FLITS` follows exactly
from the flits seen at the ports, and the bench checks it exactly after every
link failure. The bench passes all 12 runs on the RTL and on both netlists,
coverage is 677 of 677 lines and 345 of 346 branches, and the mutant runs
catch 30 of 30 and 20 of 20 in the default draw and 27 of 30 and 19 of 20 in
the `--seed 2` draw. The four survivors of the second draw are listed with
their reasons in the verification plan (run function-3).

Open:

* The hand-off timing model at FF differs from the block on 22 ports with
  long pin nets (`signoff/pending`). They have 41 ps or more of hold slack in
  the block, and the integration notes say to time them flat.
* The ECO round still reroutes the whole block on its guides. An incremental
  round routed clean once but stopped with DRT-1231 on the final block
  (`runs/clock_3.rst`). Its hold repair left an RVT hold buffer on a setup
  path, which the Vt swap stage after it now mends.
* Thin margins: hold +4.2 ps, signal slew 0.302 ns against 0.32, skew with
  the SRAM pins 75.0 ps against 80 (estimate).
* SRAM figures (clock arrival at the macros, power, IR drop) rest on
  typical-only views and the specification's power estimates. Sign-off adds
  `power.macro_mw` to the Liberty figure of each macro (`runs/release_1.rst`).

## Use

| command | what it does |
|---|---|
| `make bench` | testbench on the RTL, through `signoff` |
| `make model` | both Murphi models (needs `rumur`; a few minutes) |
| `make place` | synthesis, floorplan, power grid, placement, scan swap and stitching |
| `make early` | `signoff --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make route`, `make finish` | clock tree, routing, ECO round, fill, GDS |
| `make handoff` | netlist, SPEF, LEF abstract, timing models and SDCs of the final block |
| `make measure`, `make measure-check` | insertion delay, skew, hold-buffer share, SLVT share, utilization |
| `make scan-sim`, `make reset-x`, `make power-ratio` | scan shift through every chain, four-state reset simulation, idle-to-full power |
| `make signoff` | the whole sign-off on a rebuilt design, then the checks above with their failing inputs, then the hand-off views |
| `make integrator-check`, `make port-clock` | the hand-off views timed in a fresh session, port clock arrival per corner |
| `make signoff-report REPORT_RUN=NAME`, `make integration-table INTEGRATION_RUN=NAME` | the sign-off report and the port clock tables of the integration notes, from a run's reports |
| `make floorplan-picture` | the floorplan picture above |
| `.ci/run` | what CI runs |

The project's own checks cover only what `signoff` does not measure, and each
has a `-fails` target that feeds it a bad input and passes only when the check
fails.

Required tools: `signoff` (the sign-off command, which judges every check),
Yosys with `read_slang`, OpenROAD, Verilator, KLayout, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`, and Icarus Verilog for the scan
and reset simulations. `make model` also needs `rumur` (Debian package).
