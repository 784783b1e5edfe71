# Inula-CLB

Inula-CLB is the coherent die-to-die link bridge of a server compute chiplet.
On its north side it is a CHI node with four credited channels each way (REQ,
SNP, RSP, DAT); on its south side it sends and receives one 512-bit frame per
core cycle through a 32-lane, 16 GT/s die-to-die PHY. Every frame carries one
DAT flit and one control flit, protected by a CRC-16 and a go-back-N replay
over 256 frames. The block is implemented flat in ASAP7 at 1.0 GHz, with 19
SRAM macros (replay buffer, transmit staging and receive queues).

![floorplan](runs/clb_floorplan.png)

The routed block of release 1.3: receive half west, transmit half east, the
four replay macros in the transmit half with the DAT staging macros beside
them, and the ten receive queues in two rows in the north-west. Along the
north and south edges the macros stand back from the pins by the port strips,
the bands of rows in which every port register sits beside its pin. The PHY
is on the south edge and the mesh on the north edge. Drawn by `make
floorplan-picture` from the final DEF of run release-8.

## Releases

Releases are named by commit; the repository carries no tags. A release is
rebuilt from its own commit: check out the commit in the table in a fresh
clone with an empty `build/`, and run `make signoff NUM_THREADS=8` there. For
1.2 that commit's `make signoff` rebuilds 1.1 and then applies ECO 1 to it.
The present sources build release 1.3's design with two fixes to its supply
grid (section Layout faults after release 1.3); that build's sign-off is
SIGNOFF OPEN, with gaps at short edges on M1 pending, so it is no release.
The sources hold ECO 1 in the RTL, the reference model and the bench, so
`tb/` is release 1.2's bench.

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 8d9fe28 (block built at cd301d5) | `release-1`, `runs/release_1.rst` | first release: SIGNOFF PASS; the integrator check missed at FF on 22 ports |
| 1.1 | 3ecbf29 (block built at bec2c6b) | `release-4`, `runs/release_4.rst` | port strips on the north and south edges (no RTL change, same outline and pins, held by sign-off's `frozen` check against 1.0's floorplan); the cell on each port's pin net held in place through every legalization; the hand-off model's constraints and tables count from the block's own reference register, picked with the SPEF read; clock leaves balanced by Vt in the swap stage; pin-net figure in `make measure` |
| 1.2 | 24c8eef (block built at 3988f63) | `release-5`, `runs/release_5.rst` | ECO 1 on release 1.1's routed database: `SEQ_ERRORS` counts a frame dropped for a sequence gap only when the gap opens an error episode (specification, Receive rules, rule 4); one AND2 added on a decap's site, its three nets routed alone, every other cell and wire as in 1.1 (`runs/eco_1.rst`) |
| 1.3 | 131dba6 (block built at f43a7ec) | `release-8`, `runs/release_8.rst` | power recovery, same function, outline, pins and pin order: ECO 1 folded into the RTL, model and bench; BUFx4f cluster buffers and leaf groups within 28 um; the ECO round sizes leaf clock gates and cluster buffers to their routed load and keeps the ports' pin nets out of its repair; LVT to RVT recovery on setup slack; clock leaves balanced at SS and FF; clock nets routed again at global route; FF timing model taken from the earliest path; full load 89.3% of 1.2's |

Earlier versions of this file said that release 1.0 was tag `v1.0`. Tags do
not come through a landing, so that tag is not in this repository; 1.0 is
commit 8d9fe28. They also named 13c3415 as release 1.1: that commit records a
first release run of 1.1 (`release-2`, `runs/release_2.rst`) that passed
sign-off but missed the project's own pin-net limit on one port, so it was
never signed off. A second run (`release-3`) stopped at fill
(`runs/port_hold.rst`). Release 1.1 is the commit in the table.

The design counts as signed off only when `signoff run` gives SIGNOFF PASS
and every one of the project's own checks passes.

## Layout faults after release 1.3

Release 1.3's GDS breaks rules that its sign-off did not see
(`runs/drc_1.rst`, run `drc-before`, on a rebuild of release 1.3):

* V7.AUX.1 at 14 cuts: two supply vias at the bottom edge of the queue
  macros `u_rx_queue.u_snp_low` and `u_rx_queue.u_rsp` (y = 51.48 um), whose
  32 nm cuts stand 4 nm out of their M8. Sign-off's drc check reads 68 of the
  die's 338 windows of 10 um, drawn towards the squares that hold more signal
  wires, and its default draw held neither via; `--seed 43` draws them.
* The design rule manual's spacing at short edges, which the kit's deck does
  not find: 2,003 gaps of 21 nm on M3 between the 34 nm ends of the supply via
  stacks' M3 pads and signal wires on the next track (M3.S.2), and 13,548 on
  M1 (M1.S.2, S.4 and S.5) between the kit's cells' pins and rails and the
  router's V1 pads on the pins.

The power grid stage now removes every supply via whose cuts are not inside
its own metal (the two above), and makes the stacks' M3 pads 38 nm across, so
that their ends are long edges with 18 nm of spacing. The final stage cuts
back by 1 nm any such pad that a signal wire's end faces closer than 25 nm
(two in the present build). Sign-off also runs `signoff/short_edges.drc`,
the manual's short-edge rules on M1 to M3, M8 and M9, on the whole GDS, and
`make drc-full` runs the kit's deck on the whole die.

The block built from the present sources (run `drc-fix`: `make signoff
NUM_THREADS=8 SIGNOFF_FLAGS=--record`, `runs/drc_1.rst`) has no marker of
V7.AUX.1 or of the short-edge rules on M2, M3, M8 and M9, and no marker of the
kit's deck on the whole die outside the rules that `make drc-full` counts.
Sign-off gives SIGNOFF OPEN: 28 checks pass, and drc is open on the M1
gaps only, 6,169 (M1.S.2), 5,205 (M1.S.4) and 2,273 (M1.S.5), listed in
`signoff/pending`. Setup is +10.4 ps (release 1.3: +11.1 ps, floor +10 ps),
hold +9.6 ps, power 126.16 mW, IR drop 2.77%.

## Release 1.3

Release 1.3 builds the same function as release 1.2, with the same outline,
pins and pin order, and its standard cells draw 10.7% less at full load. The
RTL, reference model and bench hold ECO 1 directly, so `tb/` is release 1.2's
bench. Synthesis gives 28,534 cells, byte for byte the netlist of release
1.2's patched copy. Release 1.1's RTL gave 28,520: the one-line change in the
receive checker makes ABC map the netlist afresh, about 440 cells change type
(for example 245 more OA21 and 131 fewer OA22), and 14 more cells come out in
all. Sign-off's `logic_cells` counts the synthesized cells less buffers and
tie cells, and ABC's buffers fell from 1,934 to 1,924, so that figure rose by
24 in release-5 while the routed ECO block gained one cell.

The power plan came from a breakdown of release 1.2's routed block by group
(`make power-breakdown`, `runs/power_1.rst`): the clock network drew 46% of
the standard cells' 27.146 mW at full load. The build takes BUFx4f cluster
buffers in place of BUFx12f and groups the leaf clones of the synthesis clock
gates within 28 um instead of 20 um. In the ECO round on the routed block it
sizes each leaf clock gate (ICGx2 to ICGx5) and each cluster buffer (BUFx2 to
BUFx4f) to the smallest size whose sinks' slew stays within 50 ps
(`runs/power_2.rst`), with the ports' pin nets kept out of the round's
repair. The swap stage then moves registers and buffers whose every pin has
60 ps of setup slack from LVT to RVT, and balances the clock leaves by Vt at
SS and FF together. Global route routes every clock net again once the
overflow is settled (`runs/clock_detour.rst`). The FF timing model of the
hand-off is now the hold view, taken from the earliest path to each output
(`runs/integration_4.rst`).

Release 1.3 was built by `make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--record` in a fresh clone (run `release-8`,
`runs/release_8.rst`). Its first pass, at c8e8f4b, stopped in the swap stage,
whose Vt recovery could not find the swaps that cost a path its setup; the
clone was moved to f43a7ec, which changes only that stage, and `make signoff`
went on from it, with the earlier stages kept by their content stamps. The
release run, `signoff run signoff/clb.toml --release`, ran in the same clone
at 131dba6, which adds only the records and `runs/signoff.csv`.

**Signed off: SIGNOFF PASS** with 28 checks in both modes at SS, TT and FF
in `make signoff` (exit status 0, every one of the project's own checks
passing and each `-fails` run failing on its bad input), and SIGNOFF PASS
with 29 checks in the release run (`record` comparing the figures against
`runs/signoff.csv`), exit status 0. That sign-off read a sample of the
die's windows and no short-edge rule: release 1.3's GDS breaks V7.AUX.1 and
the design rule manual's spacing at short edges (section Layout faults after
release 1.3). The sign-off report, `doc/signoff_report.rst`, is that of run
release-8; it was not made again for run drc-fix.

| target | limit | result, run `release-8` | release 1.2 (run `release-5`) | from |
|---|---|---|---|---|
| standard cells at full load, TT | at most 90% of 1.2's 27.146 mW | 24.252 mW, 89.3% | 27.146 mW | `make power-ratio` |
| idle, idle over full load | at most 1.2's 2.537 mW; at most 15% | 1.978 mW; 8.2% | 2.537 mW; 9.3% | `make power-ratio` |
| power, workload run at TT | goal at most 126.5 mW | 126.2 mW, of it 112.1 mW SRAM (estimate) | 128.0 mW | sign-off `power` and `goals` |
| throughput, frames per cycle each way | 1.0 | 1.0 tx, 1.0 rx | the same | sign-off `bench`, run `test=workload` |
| latency CHI input register to PHY, PHY to CHI output | at most 6 and 7 cycles | 5 and 6 | the same | sign-off `bench`, run `test=latency` |
| outline, pins, pin order | as release 1.0's floorplan | unchanged | unchanged | sign-off `frozen` |
| setup and hold, func and shift, SS and FF, extracted | at least +10 ps and +3.6 ps (floors from 1.2) | setup +11.1 ps, hold +9.4 ps, 39 of 39 items | +18.8 ps, +3.6 ps | sign-off `slack` |
| insertion delay at SS (FF) | at most 350 ps | 292.2 ps (198.9 ps) over the flops; 305.6 ps (206.5 ps) with the SRAM clock pins (estimate) | 304.8 (228.5) ps | `make measure` |
| skew at SS (FF) | at most 80 ps; floors 73.8 (78.2) ps from 1.2 | 60.7 ps (46.0 ps) over the flops; 74.1 ps (53.5 ps) with the SRAM clock pins (estimate) | 73.8 (78.2) ps | `make measure` |
| hold buffers | under 10% of cell area | 7.05% | 6.52% | `make measure` |
| SLVT share | at most 35% of cells | 7.30% | 7.76% | `make measure` |
| outline and utilization | 2:1, 46% at the floorplan | core 249.48 x 123.66 um, die 31,661 um2; 51.3% routed | 51.6% routed | `make check-floorplan`, `make measure` |
| cells | at most 58,000 | 28,534 synthesized, 38,732 routed, 6,219 um2 | 28,534, 38,704, 6,329 um2 | sign-off `size`, `make measure` |
| routing, DRC, LVS, equivalence, gate-level bench | pass | pass; DRC on sampled windows only, and the layout breaks V7.AUX.1 and the manual's short-edge spacing (section Layout faults after release 1.3) | pass | sign-off |
| static IR drop | at most 3% per rail; 2.78% from 1.2 | 2.02% VDD, 2.77% VSS (estimate, SRAM power) | 2.03%, 2.78% | sign-off `ir` |
| clock slew at TT, port registers off the mean arrival | at most 60 ps, at most 50 ps | 37.4 ps, 26.4 ps | 28.1 ps, 36.1 ps | sign-off `clocks` |
| pin nets of the ports, wire capacitance at SS | at most 5 fF (own limit) | 4.037 fF on `reg_clk`, 3.296 fF on the largest data port; none over | 3.264 fF | `make measure` |
| hand-off model against the block, per port | within 10 ps of the band | SS and FF pass, 0 of 2,367 ports outside; largest deviation before the tolerance 3.2 ps at SS and 1.5 ps at FF | 0 outside; 8.7 ps at FF | `make integrator-check` |

Power by group at full load, release 1.2 to 1.3 (`make power-breakdown`, TT,
TT parasitics, the same windows): clock tree buffers 5.477 to 3.227 mW, clock
gates 2.399 to 2.181, register clock pins 4.450 to 4.324, register data
3.305 to 3.063, logic 8.745 to 8.608, hold buffers 1.018 to 1.157, leakage
0.104 to 0.052 mW. `runs/release_8.rst` gives every group, the cells and area
by kind, and the figures that came out worse than release 1.2's with their
causes: setup (+11.1 ps against +18.8, spent by the Vt recovery), clock slew,
`reg_clk`'s pin net, insertion delay and skew (the tree builder moves its
port buffer 46 um from the pin), and the hold buffers.

## Release 1.2

Release 1.2 is release 1.1 with ECO 1: `SEQ_ERRORS` counts a frame dropped
for a sequence gap only when the gap opens an error episode, so that one frame
lost on the PHY while no episode is open reads as one. An episode ends only
when a frame is accepted, and a frame lost while one is open adds nothing
(specification, Receive rules). Releases 1.0 and 1.1 count every frame
dropped for a gap. At the release commit the RTL, bench and flow scripts
stood as in 1.1, so `make` there rebuilds release 1.1's database (`build/clb/6_final.odb`). The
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

Release 1.2 was signed off: SIGNOFF PASS on both configurations, 28 checks
each, `signoff/clb.toml` on release 1.1's rebuilt database and
`signoff/clb_eco1.toml` on the ECO database, whose `frozen` check held it to
release 1.1's routed database, and every own check passing (`make signoff`
exit status 0, 136 min 47 s). Its figures are in `runs/release_5.rst` and in
the release 1.2 column of the table above: 1 cell added, 0 moved and 3 nets
routed by ECO 1, setup +18.8 ps, hold +3.6 ps, skew 73.8 (78.2) ps, IR drop
2.03% and 2.78%, largest pin net 3.264 fF.

## State

Release 1.3 is the current release. Open:

* Setup at sign-off is +11.1 ps in release 1.3 and +10.4 ps in run drc-fix,
  1.1 and 0.4 ps above its floor of 1% of the period.
  The Vt recovery stops at 18 ps in the flow's own timing, and sign-off's
  extraction read 6.4 ps worse than the flow's in release-8 (3.8 ps in
  release-7), so a later build can come closer to the floor than planned.
* `reg_clk`'s port buffer stands beside its pin after placement, and the
  tree builder moves it, as the driver of the register port's tree net, to
  the middle of that net's sinks, 46 um from the pin (in release 1.2 it ended
  14 um from where placement left it).
  That makes `reg_clk` the largest pin net (4.037 fF against the 5 fF limit)
  and raised the register port's insertion delay from 94 to 127 ps at SS
  (`runs/release_8.rst`). A root of its own below the port buffer, as the
  ungated registers of `clk` have, would keep the buffer at the pin; no
  build has tried it.
* The ECO round (stage 5_3) routes the whole block again by default, with
  unchanged cells locked, so no cell moves. Routing only the touched nets
  with every other wire held (`ECO_ROUTE=touched`) routed a round of 217 nets
  on release 1.1's block in a third of the time, but a round of 1,279 nets
  ran out of memory past 46 GB (`runs/eco_round.rst`, `runs/release_7.rst`),
  and release 1.3's round touches 2,579.
* Global route routes every clock net again on the settled map, and in
  release-8 none of the 1,153 clock nets detours (`make clock-detours`). The
  cause lies in the floorplan: the staging macros meet the replay macros'
  corners with gaps of about 1.2 um, where the first route overflows and
  moves nets away (`runs/clock_detour.rst`). The floorplan was not changed.
* The integrator check does not run in the shift mode: with `scan_en` held at
  1, OpenSTA passes no rising edge through the clock gates, so 2,312 of the
  2,367 ports have no timing in the block or its model
  (`make integrator-check-shift`, `runs/integration_3.rst`).
* The FF timing model is a hold view (earliest path to each output) and the
  SS model a setup view; setup at FF from the FF model reads early
  (`doc/integration.rst`, Integrator check).
* `SEQ_ERRORS` saturation is not simulated under the episode rule (65,535
  episodes), and the exact cycle in which a clear meets a counted gap is
  bounded, not seen, by the bench.
* SRAM figures (clock arrival at the macros, power, IR drop) rest on
  typical-only views and the specification's power estimates. Sign-off adds
  `power.macro_mw` to the Liberty figure of each macro.
* M1 breaks the design rule manual's spacing at short edges in 13,647 places
  in run drc-fix (pending in sign-off): between the kit's cells' M1 pins and
  rails, and the router's V1 pads on the pins, which the technology LEF
  spaces by 18 nm where the manual asks 25 to 31 nm. In release 1.3's layout
  481 of them lay between the kit's cells alone. No build has tried a
  technology LEF with the manual's M1 rules for the router.
* Sign-off's kit deck reads a sample of windows; `make drc-full` reads the
  whole die, and counts without judging the rules listed in
  `scripts/drc_full_counted.txt` (the kit's cells and their abutment, wire
  rules that the technology LEF lacks, and via widths in the grid's arrays
  and at the router's V5 vias). Those rules' markers are not fixed.
* The kit's deck marks M4 and M5 tip-to-tip and parallel-run gaps on
  adjacent tracks (M4.S.3 to S.5, M5.S.5) that neither sign-off nor `make
  drc-full` judges (counts in `runs/drc_1.rst`); the short-edge deck does not
  measure M4 to M7.

The bench of release 1.2 passes all 12 runs on the present RTL and on release
1.3's netlists, and the mutants and coverage pass in sign-off's draw (run
release-8).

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
| `make drc-full` | the kit's DRC deck on the whole die in 25 um tiles; the rules it counts without judging are listed with their reasons in `scripts/drc_full_counted.txt` |
| `make short-edges-fails` | the short-edge deck that sign-off runs (`signoff/short_edges.drc`) on test pairs 1 nm too close and at the limit |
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
Yosys with `read_slang`, OpenROAD, Verilator, KLayout with a Python 3 that
imports its `klayout` module (`$PYTHON_EXE`, else `python3`), and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`, and Icarus Verilog for the scan
and reset simulations. `make model` also needs `rumur` (Debian package).
