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
mesh on the north edge. Drawn by `make floorplan-picture` from the final DEF
of run release-5's ECO database.

## Releases

Releases are named by commit; the repository carries no tags. A release is
rebuilt from its own commit: check out the commit in the table in a fresh
clone with an empty `build/`, and run `make signoff NUM_THREADS=8` there. For
1.2 that commit's `make signoff` rebuilds 1.1 and then applies ECO 1 to it.
The present sources are not any of these releases. They hold ECO 1 in the
RTL, the reference model and the bench, and the power recovery of the
release 1.3 candidate below, which is not released.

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

## Release 1.3 candidate

The present sources build the same function as release 1.2, with the same
outline, pins and pin order, for less power. The RTL, reference model and
bench hold ECO 1 directly, so `tb/` is release 1.2's bench. Synthesis gives
28,534 cells, byte for byte the netlist of release 1.2's patched copy.
Release 1.1's RTL gave 28,520: the one-line change in the receive checker
makes ABC map the netlist afresh, about 440 cells change type (for example
245 more OA21 and 131 fewer OA22), and 14 more cells come out in all.
Sign-off's `logic_cells` counts the synthesized cells less buffers and tie
cells, and ABC's buffers fell from 1,934 to 1,924, so that figure rose by 24
in release-5 while the routed ECO block gained one cell.

The power plan came from a breakdown of release 1.2's routed block by group
(`make power-breakdown`, `runs/power_1.rst`). The clock network drew 46% of
the standard cells' 27.146 mW at full load, and 232 cluster buffers of the
BUFx12f size, each driving four or five leaf cells, drew 3.66 mW of it. The
build takes BUFx4f cluster buffers and groups the leaf clones of the
synthesis clock gates within 28 um instead of 20 um. On the routed block it
moves registers and buffers whose every pin has 60 ps of setup slack from
LVT to RVT, and balances the clock leaves by Vt at SS and FF together.
Global route now routes every clock net again once the overflow is settled,
which removed the clock-net detours (`runs/clock_detour.rst`).

Run `release-7` built commit e771802 in a fresh clone (`runs/release_7.rst`).
Sign-off gave **SIGNOFF PASS** with 28 checks, and its `power_mw` goal
(at most 126.5 mW) read 126.34 mW against release 1.2's 127.97 mW. Two of
the project's own checks failed, so `make signoff` exited with status 2 after
112 min and the build is **not released**:

* Full load came to 24.552 mW, 90.4% of release 1.2's 27.146 mW, against a
  goal of at most 90% (idle 2.038 mW, 80.3% of release 1.2's, ratio 0.083).
* The integrator check put `reg_ack` 11.3 ps outside its band at FF, 1.3 ps
  beyond the 10 ps tolerance (6.9 ps in release 1.2).

| figure | release 1.2 (run release-5) | candidate (run release-7) | floor or limit |
|---|---|---|---|
| standard cells at full load, TT | 27.146 mW | 24.552 mW (-9.6%) | at most 24.431 mW (90%) |
| idle, TT; ratio | 2.537 mW; 0.093 | 2.038 mW; 0.083 | at most 2.537 mW; 0.15 |
| sign-off workload power | 127.97 mW | 126.34 mW | goal 126.5 mW |
| setup, hold (sign-off) | +18.8 ps, +3.6 ps | +15.6 ps, +10.2 ps | +10 ps, +3.6 ps |
| skew over the flops, SS (FF) | 73.8 (78.2) ps | 54.6 (45.0) ps | 73.8 (78.2) ps |
| insertion delay, SS (FF) | 304.8 (228.5) ps | 289.4 (199.1) ps; 305.7 ps with the SRAM pins (estimate) | 350 ps |
| IR drop, VDD and VSS | 2.03%, 2.78% | 2.01%, 2.77% | 2.78% each |
| pin nets, largest | 3.264 fF | 4.929 fF | 5 fF |
| integrator check at SS and FF | 0 and 0 ports outside | 0 and 1 (`reg_ack`) | 0 |
| cells routed, cell area | 38,704, 6,329 um2 | 38,527, 6,231 um2 | 58,000 cells |
| hold-buffer share, SLVT share | 6.52%, 7.76% | 6.70%, 7.29% | 10%, 35% |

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

Release 1.2 is the current release. Open, with the candidate's figures from
run release-7:

* Power: full load is 90.4% of release 1.2's, short of the 90% goal by
  0.12 mW. The Vt recovery left almost no LVT cell, so the next lever is the
  SLVT logic off the clock tree; a first try at it stopped because its
  take-back does not look at the loads of cells on a failing path (run
  power-vt2, `runs/power_1.rst`). The clock-gate clones saved little
  because each drives more flops. Listed in `signoff/pending`.
* The integrator check puts `reg_ack` 11.3 ps outside its band at FF; the
  cause was not traced. Listed in `signoff/pending`.
* The ECO round (stage 5_3) routes the whole block again by default, with
  unchanged cells locked, so no cell moves. Routing only the touched nets
  with every other wire held (`ECO_ROUTE=touched`) routed a round of 217 nets
  on release 1.1's block in a third of the time, but a round of 1,279 nets
  ran out of memory past 46 GB (`runs/eco_round.rst`,
  `runs/release_7.rst`). The whole-block route also lengthened the largest
  pin net from 1.2 to 4.9 fF against the 5 fF limit.
* Global route routes every clock net again on the settled map, and in
  release-7 none of the 1,153 clock nets detours (`make clock-detours`). The
  cause lies in the floorplan: the staging macros meet the replay macros'
  corners with gaps of about 1.2 um, where the first route overflows and
  moves nets away (`runs/clock_detour.rst`). The floorplan was not changed.
* The integrator check does not run in the shift mode: with `scan_en` held at
  1, OpenSTA passes no rising edge through the clock gates, so 2,312 of the
  2,367 ports have no timing in the block or its model
  (`make integrator-check-shift`, `runs/integration_3.rst`).
* `SEQ_ERRORS` saturation is not simulated under the episode rule (65,535
  episodes), and the exact cycle in which a clear meets a counted gap is
  bounded, not seen, by the bench.
* SRAM figures (clock arrival at the macros, power, IR drop) rest on
  typical-only views and the specification's power estimates. Sign-off adds
  `power.macro_mw` to the Liberty figure of each macro.
* DRC ran on the windows that sign-off samples; 51,910 markers in the rules
  that stock blocks break too were not judged. For release 1.2, extra DRC
  runs with seeds 2, 3, 9 and 23 drew windows that together cover all 211
  shapes of ECO 1's gate and nets, and passed (`runs/eco_1.rst`).

The bench of release 1.2 passes all 12 runs on the present RTL and on the
candidate's netlists, and the mutants and coverage pass in sign-off's draw
(run release-7).

## Use

| command | what it does |
|---|---|
| `make bench` | testbench on the RTL, through `signoff` |
| `make model` | both Murphi models (needs `rumur`; a few minutes) |
| `make place` | synthesis, floorplan, power grid, placement, scan swap and stitching |
| `make early` | `signoff --early` on the placed database |
| `make check-floorplan` | floorplan, port strip and scan targets on the placed database |
| `make route`, `make finish` | clock tree, routing, ECO round (leaf clock gates and cluster buffers sized to their routed load, then repair with the ports' pin nets left alone; `ECO_ROUTE=touched` routes only its nets), Vt swap, fill, GDS |
| `make handoff` | netlist, SPEF, LEF abstract, timing models and SDCs of the final block |
| `make measure`, `make measure-check` | insertion delay, skew, hold-buffer share, SLVT share, utilization, pin-net wire capacitance |
| `make scan-sim`, `make reset-x`, `make power-ratio` | scan shift through every chain, four-state reset simulation, idle-to-full power against the recovery's baseline |
| `make power-breakdown` | power of every instance in both windows, by group: clock network, registers, logic by unit, hold buffers, leakage by Vt |
| `make clock-detours` | clock nets whose global route runs far beyond their pins' span |
| `make signoff` | the whole sign-off on a rebuilt design, then the checks above with their failing inputs, then the hand-off views |
| `make integrator-check`, `make port-clock` | the hand-off views timed in a fresh session, port clock arrival per corner |
| `make integrator-check-shift` | the same in the shift mode; it fails, since OpenSTA times almost no port there (`runs/integration_3.rst`) |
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
