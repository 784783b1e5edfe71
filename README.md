# Inula-CLB

Inula-CLB is the coherent die-to-die link bridge of a server compute chiplet.
On its north side it is a CHI node with four credited channels each way (REQ,
SNP, RSP, DAT); on its south side it sends and receives one 512-bit frame per
core cycle through a 32-lane, 16 GT/s die-to-die PHY. Every frame carries one
DAT flit and one control flit, protected by a CRC-16 and a go-back-N replay
over 256 frames. The block is implemented flat in ASAP7 at 1.0 GHz, with 19
SRAM macros (replay buffer, transmit staging and receive queues).

![floorplan](runs/clb_floorplan.png)

The routed block of release 1.2, which is release 1.1's with one gate added by
ECO 1: receive half west, transmit half east, the four replay macros in the
transmit half with the DAT staging macros beside them, and the ten receive
queues in two rows in the north-west. Along the north and south edges the
macros stand back from the pins by the port strips, the bands of rows in which
every port register sits beside its pin. The PHY is on the south edge and the
mesh on the north edge. Drawn by `make floorplan-picture
FLOORPLAN_DEF=build/eco1/6_final.def`.

## Releases

Releases are named by commit; the repository carries no tags. A release is
rebuilt from its own commit: check out the commit in the table (for 1.0 to
1.2) in a fresh clone with an empty `build/`, and run `make signoff
NUM_THREADS=8` there; for 1.2 that commit's `make signoff` rebuilds 1.1 and
then applies ECO 1 to it. The present sources are not any of these releases:
they hold ECO 1 in the RTL, the reference model and the bench (below), and
`make` builds a new block from them.

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 8d9fe28 (block built at cd301d5) | `release-1`, `runs/release_1.rst` | first release: SIGNOFF PASS; the integrator check missed at FF on 22 ports |
| 1.1 | 3ecbf29 (block built at bec2c6b) | `release-4`, `runs/release_4.rst` | port strips on the north and south edges (no RTL change, same outline and pins, held by sign-off's `frozen` check against 1.0's floorplan); the cell on each port's pin net held in place through every legalization; the hand-off model's constraints and tables count from the block's own reference register, picked with the SPEF read; clock leaves balanced by Vt in the swap stage; pin-net figure in `make measure` |
| 1.2 | 24c8eef (block built at 3988f63) | `release-5`, `runs/release_5.rst` | ECO 1 on release 1.1's routed database: `SEQ_ERRORS` counts a frame dropped for a sequence gap only when the gap opens an error episode (specification, Receive rules, rule 4); one AND2 added on a decap's site, its three nets routed alone, every other cell and wire as in 1.1 (`runs/eco_1.rst`) |

Earlier versions of this file said that release 1.0 was tag `v1.0`. Tags do
not come through a landing, so that tag is not in this repository; 1.0 is
commit 8d9fe28. They also named 13c3415 as release 1.1: that commit records a
first release run of 1.1 (`release-2`, `runs/release_2.rst`) that passed
sign-off but missed the project's own pin-net limit on one port, so it was
never signed off. A second run (`release-3`) stopped at fill
(`runs/port_hold.rst`). Release 1.1 is the commit in the table.

The design counts as signed off only when `signoff run` gives SIGNOFF PASS
and every one of the project's own checks passes.

## Sources after release 1.2

ECO 1 is folded into the sources: `rtl/clb_rx_check.sv`, `model/` and `tb/`
carry the change that release 1.2 applied as a patch to a copy, so `tb/` is
release 1.2's bench. The patch, the netlist edit and the ECO's own sign-off
configuration left the tree with this change; `flow/lib/eco_route.py`, the
router that routes a few nets with every other wire held, stays in the flow.
`signoff/clb.toml` runs the bench, mutants and coverage on these files. A
block built from them is a new build and has not been signed off.

Synthesis of these sources gives 28,534 cells, the netlist that release 1.2's
patched copy gave, byte for byte. Release 1.1's RTL gave 28,520. The one-line
change in the receive checker makes ABC map the whole netlist afresh: about
440 cells change type across the block (for example 245 more OA21 and 131
fewer OA22), with 14 more cells in all. Sign-off's `logic_cells` counts the
synthesized cells less buffers and tie cells, and ABC's buffers fell from
1,934 to 1,924, so that figure rose by 24 (26,584 to 26,608) while the
routed ECO block of release 1.2 gained one cell.

## Release 1.2

Release 1.2 is release 1.1 with ECO 1: `SEQ_ERRORS` counts a frame dropped
for a sequence gap only when the gap opens an error episode, so that one frame
lost on the PHY reads as one. Releases 1.0 and 1.1 count every frame dropped
for a gap. At the release commit the RTL, bench and flow scripts stood as in
1.1, so `make` there rebuilds release 1.1's database (`build/clb/6_final.odb`). The
RTL, reference-model and bench change was `eco/seq_errors.patch`, which make
applied to a copy in `build/eco1/src`. The netlist edit was
`flow/clb/eco1.tcl`, made on release 1.1's routed database: one AND2 on the
site of a decap, with its three nets routed alone while every other wire is
held (`flow/lib/eco_route.py`). `signoff/clb_eco1.toml` signed off the result
with the same limits, a `[frozen]` table against release 1.1's routed
database and goals of its own (`runs/eco_1.rst`).

Release 1.2 is built by `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` in
a fresh clone of commit 3988f63 with an empty build folder (run `release-5`,
`runs/release_5.rst`). It rebuilds release 1.1 to GDS, signs it off with its
own checks and hand-off views, then applies ECO 1 and does the same for the ECO
database. `signoff run signoff/clb_eco1.toml --release` then ran in the same clone at
the release commit, which adds only the records, the regenerated reports and
the run's `runs/signoff.csv`: at 24c8eef it gave SIGNOFF PASS, 29 checks, with
`record` comparing the figures against that file, exit status 0.

**Signed off: SIGNOFF PASS** on both configurations, 28 checks each in both
modes at SS, TT and FF: `signoff/clb.toml` on release 1.1's rebuilt database
and `signoff/clb_eco1.toml` on the ECO database, whose `frozen` check holds it
to release 1.1's routed database. Every one of the project's own checks passes
on both databases (`make signoff` exit status 0, 136 min 47 s), each `-fails`
run failing on its bad input. Every figure with its limit is in the sign-off
report, `doc/signoff_report.rst`, generated from the ECO database's reports.
Release 1.1's figures (`runs/release_4.rst`) came out the same in this run;
the table notes where the ECO moved one.

| target | limit | result, run `release-5` (ECO database) | from |
|---|---|---|---|
| ECO cells added, moved, nets rerouted | goals: at most 1, 0, 3 | 1, 0, 3; 0 cells resized; every other net's wires as in release 1.1 | sign-off `frozen` and `goals`, `eco1.changes.rpt` |
| boundary, clock tree, placement against release 1.1 | unchanged | ports, pins, pin order, outline, clock tree and placement unchanged | sign-off `frozen` |
| `SEQ_ERRORS` from release 1.2: one count per error episode | specification, Receive rules, rule 4 | episode cases pass on the patched RTL and both ECO netlists; the patched bench fails on release 1.1 (`runs/eco_1.rst`) | sign-off `bench` and `gatesim`, run `test=errors` |
| throughput, frames per cycle each way | 1.0 | 1.0 tx, 1.0 rx | sign-off `bench`, run `test=workload` |
| latency CHI input register to PHY | at most 6 cycles | 5 | sign-off `bench`, run `test=latency` |
| latency PHY to CHI output | at most 7 cycles | 6 | sign-off `bench`, run `test=latency` |
| setup and hold, func and shift, SS and FF, extracted | slack not negative | setup +18.8 ps, hold +3.6 ps, 39 of 39 items (release 1.1: the same) | sign-off `slack` |
| insertion delay at SS (FF) | at most 350 ps | 304.8 ps (228.5 ps) over the flops; 304.8 ps (228.5 ps) with the SRAM clock pins (estimate) | `make measure` |
| skew at SS (FF) | at most 80 ps | 73.8 ps (78.2 ps) over the flops; 73.8 ps (78.2 ps) with the SRAM clock pins (estimate) | `make measure` |
| hold buffers | under 10% of cell area | 6.52% | `make measure` |
| SLVT share | at most 35% of cells | 7.76% | `make measure` |
| idle power over full load, standard cells | at most 15% | 9.3% (2.54 over 27.15 mW at TT) | `make power-ratio` |
| outline and utilization | 2:1, 46% at the floorplan | core 249.48 x 123.66 um and every pin as in release 1.0 (sign-off `frozen`), die 31,661 um2; 45.7% at the floorplan, 51.6% routed | `make check-floorplan`, `make measure` |
| cells | at most 58,000 | 28,534 synthesized from the patched RTL (1.1: 28,520), 38,704 routed (1.1: 38,703) | sign-off `size`, `make measure` |
| routing, DRC, LVS, equivalence, gate-level bench | pass | pass | sign-off |
| static IR drop | at most 3% per rail | 2.03% VDD, 2.78% VSS (estimate, SRAM power) | sign-off `ir` |
| clock slew at TT, port registers off the mean arrival | at most 60 ps, at most 50 ps | 28.1 ps, 36.1 ps | sign-off `clocks` |
| signal slew at SS | at most 0.32 ns | 0.283 ns | sign-off `electrical` |
| power, workload run at TT | reported | 128.0 mW, of it 112.1 mW SRAM (estimate: Liberty figure plus `power.macro_mw`) | sign-off `power` |
| pin nets of the ports, wire capacitance at SS | at most 5 fF (own limit, from release 1.0) | 3.264 fF on `chi_rxdat_flit[250]`, none over (1.0: 36.3 fF, 235 over) | `make measure` |
| hand-off model against the block, per port | within 10 ps of the band | SS and FF pass, 0 of 2,367 ports outside; at FF the largest deviation before the tolerance is 8.7 ps (1.0: 22 ports outside at FF) | `make integrator-check` |

## State

Open:

* Thin margins: hold +3.6 ps at FF, skew at FF 78.2 ps against 80 (the Vt
  leaf balance reads the latest arrival over both corners, which is the SS
  one, and does not judge FF on its own), IR drop 2.78% on VSS against
  3%, and the model's approximations reach 8.7 ps of the integrator
  check's 10 ps band.
* Global routing detours one clock net of the transmit tree,
  `clknet_4_12__leaf_clk_tx`, by about 90 um of M5 that release-2 did not
  have; its cause was not found (`runs/port_hold.rst`). The Vt swap stage
  brought the routed skew from 92.2 to 73.8 ps at SS.
* The flow's own ECO round (stage 5_3) still reroutes the whole block on its
  guides; an incremental round stopped with DRT-1231 on release 1.0's block
  (`runs/clock_3.rst`). ECO 1 does not use it: its nets were routed alone
  with every other wire held, and no other net changed.
* `SEQ_ERRORS` saturation is not simulated under the new rule (65,535
  episodes), and the exact cycle in which a clear meets a counted gap is
  bounded, not seen, by the bench.
* SRAM figures (clock arrival at the macros, power, IR drop) rest on
  typical-only views and the specification's power estimates. Sign-off adds
  `power.macro_mw` to the Liberty figure of each macro.
* DRC ran on the windows that sign-off samples; 51,910 markers in the rules
  that stock blocks break too were not judged. Whether a sampled window held
  ECO 1's three nets was not established. The integrator check was not run in
  the shift mode.

For release 1.2 the patched bench adds the episode cases to its errors run
(`doc/verification.rst`). It passes all 12 runs on the patched RTL and on
both netlists of the ECO, coverage is 677 of 677 lines and 345 of 346
branches, and the mutant runs catch 30 of 30 and 20 of 20 in the default draw
(sign-off's `bench`, `gatesim`, `coverage` and `mutants` in run release-5).
Release 1.1's own files pass the same checks under `signoff/clb.toml`.

## Use

| command | what it does |
|---|---|
| `make bench` | testbench on the RTL, through `signoff` |
| `make model` | both Murphi models (needs `rumur`; a few minutes) |
| `make place` | synthesis, floorplan, power grid, placement, scan swap and stitching |
| `make early` | `signoff --early` on the placed database |
| `make check-floorplan` | floorplan, port strip and scan targets on the placed database |
| `make route`, `make finish` | clock tree, routing, ECO round, fill, GDS |
| `make handoff` | netlist, SPEF, LEF abstract, timing models and SDCs of the final block |
| `make measure`, `make measure-check` | insertion delay, skew, hold-buffer share, SLVT share, utilization, pin-net wire capacitance |
| `make scan-sim`, `make reset-x`, `make power-ratio` | scan shift through every chain, four-state reset simulation, idle-to-full power |
| `make signoff` | the whole sign-off on a rebuilt design, then the checks above with their failing inputs, then the hand-off views |
| `make integrator-check`, `make port-clock` | the hand-off views timed in a fresh session, port clock arrival per corner |
| `make signoff-report REPORT_RUN=NAME`, `make integration-table INTEGRATION_RUN=NAME` | the sign-off report and the port clock tables of the integration notes, from a run's reports |
| `make floorplan-picture` | the floorplan picture above |
| `make reference-floorplan` | release 1.0's floorplan database, built from its commit, which sign-off's `frozen` check compares against |
| `.ci/run` | what CI runs |

The project's own checks cover only what `signoff` does not measure, and each
has a `-fails` target that feeds it a bad input and passes only when the check
fails.

Required tools: `signoff` (the sign-off command, which judges every check),
Yosys with `read_slang`, OpenROAD, Verilator, KLayout, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`, and Icarus Verilog for the scan
and reset simulations. `make model` also needs `rumur` (Debian package).
