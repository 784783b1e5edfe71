# Inula-CLB

Inula-CLB is the coherent die-to-die link bridge of a server compute chiplet.
On its north side it is a CHI node with four credited channels each way (REQ,
SNP, RSP, DAT); on its south side it sends and receives one 512-bit frame per
core cycle through a 32-lane, 16 GT/s die-to-die PHY. Every frame carries one
DAT flit and one control flit, protected by a CRC-16 and a go-back-N replay
over 256 frames. The block is implemented flat in ASAP7 at 1.0 GHz, with 19
SRAM macros (replay buffer, transmit staging and receive queues).

![placed layout](runs/clb_place_small.png)

The placed block: receive path west, transmit path east, replay macros in the
transmit half, receive queues in the north-west band.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| throughput, frames per cycle each way | 1.0 | 1.0 tx, 1.0 rx | bench run `test=workload`, `signoff --only bench` |
| latency CHI input register to PHY | at most 6 cycles | 5 | bench run `test=latency` |
| latency PHY to CHI output | at most 7 cycles | 6 | bench run `test=latency` |
| core clock at SS with OCV, placed | 1.0 ns | met, WNS +20 ps (ideal clocks) | run `place-1` |
| cells | about 48,000 | 28,421 synthesized, 31,165 placed (`CTL_DEPTH` = 12) | run `place-1` |
| outline and utilization | 2:1, 46% | 249.5 x 123.7 um core, 45.6% | run `place-1` |
| SLVT share | at most 35% | 5.1% at placement | run `place-1` |
| insertion delay, skew | 350 ps, 80 ps | not measured yet | |
| hold buffers | under 10% of cell area | not measured yet | |
| idle power over full load | at most 15% | not measured yet | |
| static IR drop | 3% | not measured yet | |
| sign-off, both modes, SS and FF | SIGNOFF PASS | not run yet | |

The commit of each figure is named in its run record under `runs/`.

## State

Closed: the specification, the interface description and the review table
(`doc/`); two Murphi models of the link and of the transmit pipeline
(`model/`); the full RTL with all 19 macros; the self-checking testbench,
whose 12 runs pass in sign-off; mutants, which pass in sign-off; the flow
through placement with scan flops stitched, with setup met at SS.

Open: clock tree, routing, GDS, the whole sign-off run in both modes and the
project's own post-route scripts (scan shift simulation, four-state reset
check, skew and insertion, hold-buffer share, SLVT share, idle-to-full power).
Two mutants in the replay pointer's skip logic survive (`runs/function_1.rst`),
and the four-state reset check cannot run in Icarus yet because of the
concurrent assertions in four receive-side units. The design is not signed
off. It holds about 28,000 cells against the
estimate of 48,000, with `CTL_DEPTH` at the top of its range; nothing was
added to reach the estimate.

## Use

| command | what it does |
|---|---|
| `make bench` | testbench on the RTL, through `signoff` |
| `make model` | both Murphi models (needs `rumur`; a few minutes) |
| `make place` | synthesis, floorplan, power grid, placement, scan swap and stitching |
| `make early` | `signoff --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make route`, `make finish` | clock tree, routing, GDS |
| `make signoff` | the whole sign-off on a rebuilt design |
| `.ci/run` | what CI runs |

Required tools: `signoff` (the sign-off command, which judges every check),
Yosys with `read_slang`, OpenROAD, Verilator, KLayout, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs `rumur`
(Debian package).
