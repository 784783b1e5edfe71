# Inula-CLB

Inula-CLB is the coherent die-to-die link bridge of a server compute chiplet.
On its north side it is a CHI node with four credited channels each way (REQ,
SNP, RSP, DAT); on its south side it sends and receives one 512-bit frame per
core cycle through a 32-lane, 16 GT/s die-to-die PHY. Every frame carries one
DAT flit and one control flit, protected by a CRC-16 and a go-back-N replay
over 256 frames. The block is implemented flat in ASAP7 at 1.0 GHz, with 19
SRAM macros (replay buffer, transmit staging and receive queues).

![routed layout](runs/clb_route_small.png)

The routed block (M6 and M7 with the supply straps): receive path west,
transmit path east, replay macros in the south of the transmit half, receive
queues in the north-west band. `runs/clb_place.png` shows the placement.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| throughput, frames per cycle each way | 1.0 | 1.0 tx, 1.0 rx | bench run `test=workload`, `signoff --only bench` |
| latency CHI input register to PHY | at most 6 cycles | 5 | bench run `test=latency` |
| latency PHY to CHI output | at most 7 cycles | 6 | bench run `test=latency` |
| setup and hold, func and shift, SS and FF, extracted | slack not negative | met, setup +3.6 ps, hold +7.9 ps, 39 of 39 items | sign-off run `signoff-5` |
| insertion delay at SS | at most 350 ps | 345.7 ps over the flops; 362.6 ps with the SRAM clock pins (estimate), missed | `make measure`, run `signoff-4` |
| skew at SS (FF) | at most 80 ps | 69.1 ps (55.4 ps) over the flops; 86.1 ps (67.5 ps) with the SRAM clock pins (estimate), missed at SS | `make measure`, run `signoff-4` |
| hold buffers | under 10% of cell area | 7.0% | `make measure`, run `signoff-4` |
| SLVT share | at most 35% of cells | 4.3% | `make measure`, run `signoff-4` |
| idle power over full load, standard cells | at most 15% | 9.1% (2.41 over 26.45 mW at TT) | `make power-ratio`, run `signoff-4` |
| outline and utilization | 2:1, 46% at the floorplan | 249.5 x 123.7 um core, 45.6% at the floorplan, 51.7% routed | `make measure`, run `signoff-4` |
| cells | about 48,000 | 28,491 synthesized (26,565 logic), 38,771 routed (`CTL_DEPTH` = 12) | run `signoff-5` |
| routing, DRC, LVS, equivalence, gate-level bench | pass | pass | run `signoff-5` |
| static IR drop | at most 3% per rail | 2.0% VDD, 2.3% VSS | run `signoff-5` |
| clock slew at TT, port registers off the mean arrival | at most 60 ps, at most 50 ps | 31.4 ps, 32.8 ps | run `signoff-5` |
| sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run `signoff-5` |

The commit and the figures of each run are in its record under `runs/`.

## State

The RTL is ready to freeze. Its last changes (the drain window after DOWN,
the input registers on the free clock) are in, the bench passes all 12 runs,
coverage is 100% of lines and 99.7% of branches, and every mutant of the
default draw is caught (`runs/function_2.rst`). No RTL change is expected from
the open items below, which are all in the layout, apart from the
specification's open question on the up to 4 flits that a link loss in full
traffic neither sends nor counts (verification plan).

The block is routed to GDS and signed off: `signoff run` gives SIGNOFF PASS
on every check in both modes at the SS, TT and FF corners (run `signoff-5`,
`runs/signoff_1.rst`), and `make signoff` rebuilds it from a clean checkout
(run `signoff-3`, on the previous flow). Two of the project's own targets stay
open in `signoff/pending`: with the SRAM clock pins counted, the clock
insertion delay is 362.6 ps against 350 and the skew 86.1 ps against 80 at SS.
The flops alone meet both (345.7 ps, 69.1 ps), and the SRAM figures are
estimates on typical-only views (`runs/clock_2.rst`). Feeding the late SRAM
clock buffers one level higher met both in a trial (run `signoff-6`), but the
ECO reroute then left hold 0.7 ps short, so that change is not in the flow. The design holds about
27,000 synthesized cells against the estimate of 48,000, with `CTL_DEPTH` at
the top of its range; nothing was added to reach the estimate.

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
| `make signoff` | the whole sign-off on a rebuilt design, then the checks above with their failing inputs |
| `.ci/run` | what CI runs |

The project's own checks cover only what `signoff` does not measure, and each
has a `-fails` target that feeds it a bad input and passes only when the check
fails.

Required tools: `signoff` (the sign-off command, which judges every check),
Yosys with `read_slang`, OpenROAD, Verilator, KLayout, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`, and Icarus Verilog for the scan
and reset simulations. `make model` also needs `rumur` (Debian package).
