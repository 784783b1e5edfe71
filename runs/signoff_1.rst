Whole sign-off runs of the routed block
=======================================

signoff-1
---------

The first whole run, ``signoff run signoff/clb.toml -j 8 --record``, on the
block routed by the flow at commit 851a91c (route at 8 threads, ECO round at 8
threads with a full detailed route, fill, GDS by ``flow/lib/gds.py``). It ran
for 11 minutes and gave SIGNOFF FAIL: 20 checks passed, 8 failed and 6 had
nothing to judge.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 71 s
   PASS  slack        39 of 39 items passed, 134 s
   PASS  gatesim      24 of 24 items passed, 604 s
   FAIL  routing      5 of 16 items passed, 602 s
           fail rules/Min_Area/M2: 15741 in .../routing/violations.txt
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  ir           0 of 2 items passed, 601 s
           fail drop/VDD: 6.0456 % (at most 3), 42.3 mV at u_tx_stage.g_dat_ram[2].u_ram.u_macro (185.528, 110.64)
           fail drop/VSS: 7.4114 % (at most 3), 51.9 mV at u_tx_stage.g_dat_ram[2].u_ram.u_macro (185.528, 110.64)
   FAIL  clocks       11 of 16 items passed, 608 s
           fail port_skew/func/SS/clk: 0.065578 ns (at most 0.05), chi_txsnp_flit[4]$_DFF_P_/CLK at 0.3552, mean 0.2897; 118 of 2361 port registers over
           fail slew/func/TT: 220.53 ps (at most 60), u_tx_stage.dat_write_ptr[0]$_SDFFE_PN0P_/CLK; 130 of 8232 pins over

Setup and hold met in both modes at both corners with sign-off's own
extraction, the final netlist was proved equal to the synthesized one (cloned
clock gates included), and the bench passed on both netlists from every start.

The failures and what was done:

======================== ======================================== ==================================
check                    cause                                    action
======================== ======================================== ==================================
structure                ``phy_tx_data[489]``, the ack valid bit, listed under ``[[allow]]``; the check
                         is constant by the frame format          passes alone
crossings                the register port's handshake had no     three ``[[crossing]]`` entries;
                         entries                                  the check passes alone
routing (min area,       the ECO round saved the database after   the round saves before extraction;
corner spacing), drc     extraction, which drops the router's     see signoff-2
(V1 enclosure, corner    patches
spacing)
drc, lvs (gds/wires)     5 short M2 wires missing from the GDS    open, see ``signoff/pending``
electrical (slew)        15 pins over 0.32 ns at SS, on the       open
                         enable nets of cloned clock gates
clocks (slew, port skew) leaves whose flops were spread by        open, with insertion delay and
                         placement (``route_1.rst``)              skew
ir                       6.0% and 7.4% at the staging macro       open
                         ``g_dat_ram[2]`` in the north band
======================== ======================================== ==================================

The project's own checks on the same database:

=================================== =============================== ================
check                               result                          limit
=================================== =============================== ================
``make scan-sim``                   pass, 17 chains of 77 to 523    every chain
                                    flops, 1,302 cycles shifted
insertion delay, SS                 423.4 ps                        350 ps
skew, flops and SRAM pins, SS (FF)  140.8 ps (126.0 ps), estimate   80 ps
hold-buffer share of cell area      7.0% (4,195 cells, 428 um2)     under 10%
SLVT share of cells                 4.5%                            at most 35%
utilization, routed                 50.9% (46% at the floorplan)    reported
standard-cell idle over full power  0.080 (1.90 mW over 23.71 mW,   at most 0.15
                                    TT, extracted wires)
=================================== =============================== ================

signoff-2
---------

The same command on the block rebuilt from the routed database with the ECO
round fixed to save before extraction (commit "ECO round saves the routed
database before extraction"; the round ran at 10 threads). It ran for 10
minutes.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 31 s
   PASS  crossings    6 of 6 items passed, 59 s
   PASS  slack        39 of 39 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  routing      6 of 6 items passed, 313 s
   PASS  gatesim      24 of 24 items passed, 520 s
   FAIL  drc          3 of 4 items passed, 622 s
           fail pending/gds/wires: nothing fails under the pending row clb:drc:gds/wires: remove the row
   SIGNOFF FAIL clb (not signed off): 23 passed; failed: drc, lvs; open: ir, clocks, electrical

With the router's patches kept, the routing rules, every DRC rule and LVS
passed, and the 5 M2 wires missing from the GDS were patches as well. drc and
lvs failed only on the pending rows written after signoff-1 for those wires,
which are removed; the run was not repeated after that. Setup slack is 23.0 ps
and hold slack 3.4 ps over both modes and corners, and the workload draws
125.6 mW with the SRAM macros' estimates (``runs/signoff.csv``).

Still open, in ``signoff/pending``: clock slew and port skew, the slew on
the enables of cloned clock gates, and IR drop at the staging macro
``g_dat_ram[2]`` (6.0% on VDD, 7.4% on VSS). The project's own checks on this
database gave the same clock, cell and utilization figures as on signoff-1
(insertion 423.4 ps, skew 140.8 ps at SS, hold buffers 7.0%, SLVT 4.5%), and
``make scan-sim`` passed again.

Not run from a clean checkout: the database of both runs was built stage by
stage in one build folder. signoff-3 did that.

signoff-3
---------

``make signoff NUM_THREADS=8`` on a fresh clone of commit 3172e34, with an
empty build folder: synthesis to GDS, then ``signoff run signoff/clb.toml``
and every own check. It took 85 minutes in all (flow 55, sign-off 11, own
checks 19). With no lock folder beside the clone, the ``lock`` check had
nothing to compare.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 108 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  routing      6 of 6 items passed, 395 s
   PASS  drc          3 of 3 items passed, 489 s
   OPEN  electrical   11 of 13 items passed, 107 s
   OPEN  ir           0 of 2 items passed, 512 s
   OPEN  clocks       11 of 16 items passed, 650 s
   SIGNOFF OPEN clb (not signed off): 25 passed; open: ir, clocks, electrical

Every figure equals signoff-2's (setup +23.0 ps, hold +3.4 ps, 125.6 mW, the
same misses), so the flow rebuilt the same block from committed files. Of the
own checks, scan-sim, reset-x, measure, power-ratio and each one's run on a
bad input passed. ``make measure-check`` failed on the clock insertion delay
and skew, which are open in ``signoff/pending``.

signoff-4
---------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in the working build
folder after three flow changes: the clock tree of ``clock_2.rst`` (bounded
leaves, cluster buffers, balance on global routes), the power grid with M5 and
M7 straps of their own over every macro and M8 at a 5.6 um pitch, and slew
repair with a 15% margin. Every stage reran from synthesis at commit
c079217. That run stopped at the end of the ECO round, because the round's
script was edited while it ran (the decision's print and slew test, commit
76b277d), so a second ``make signoff`` reran the round from the routed
database and went on from there. The database is therefore that of 76b277d. The ECO round ran because hold missed by 15.1 ps
on the flow's extraction (``eco: 22.2 ps setup, -15.1 ps hold, 2.1 ps slew
slack against a margin of 48.0 ps``), and added 122 hold buffers.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 91 s
   FAIL  electrical   13 of 14 items passed, 89 s
           fail pending/slew/*: nothing fails under the pending row clb:electrical:slew/*: remove the row
   FAIL  ir           2 of 3 items passed, 356 s
           fail pending/drop/*: nothing fails under the pending row clb:ir:drop/*: remove the row
   FAIL  clocks       16 of 18 items passed, 566 s
           fail pending/slew/*: nothing fails under the pending row clb:clocks:slew/*: remove the row
           fail pending/port_skew/*: nothing fails under the pending row clb:clocks:port_skew/*: remove the row
   SIGNOFF FAIL clb (not signed off): 25 passed; failed: ir, clocks, electrical; ...

Every check that was open now passed, and the run failed only on the four
pending rows that had stood for them, which were then removed.

====================================== ================= =================
figure                                 signoff-2         signoff-4
====================================== ================= =================
setup slack, worst (func, SS)          +23.0 ps          +3.6 ps
hold slack, worst (FF)                 +3.4 ps           +7.9 ps
signal slew, worst at SS               0.349 ns          0.310 ns
                                       (15 pins over)    (limit 0.32 ns)
clock slew at TT, worst                220.5 ps          31.4 ps
port registers off the mean arrival    65.6 ps           32.8 ps
static IR drop, VDD                    6.05%             2.03%
static IR drop, VSS                    7.41%             2.35%
power, workload, TT (SRAM estimates)   125.6 mW          127.3 mW
cell area                              6,089 um2         6,353 um2
routed cells                           37,748            38,771
====================================== ================= =================

The IR figures count six M9 straps per rail as sources, against seven before:
the old grid of the replay row had left one short strap per rail at the east
edge, and the new grid has none. The deck's unjudged markers rose from 29,709
in 15 rules to 47,719 in 16, all in rule classes that sign-off does not judge.

The project's own checks on this database:

=================================== =============================== ================
check                               result                          limit
=================================== =============================== ================
``make scan-sim``                   pass, 17 chains of 77 to 518    every chain
                                    flops, 1,292 cycles shifted
``make reset-x``                    pass                            no control output
                                                                    unknown after reset
insertion delay, SS, flops          345.7 ps                        350 ps
insertion delay with SRAM pins      362.6 ps, estimate, missed      350 ps
skew, flops, SS (FF)                69.1 ps (55.4 ps)               80 ps
skew with SRAM pins, SS (FF)        86.1 ps (67.5 ps), estimate,    80 ps
                                    missed at SS
hold-buffer share of cell area      7.0% (4,346 cells, 442 um2)     under 10%
SLVT share of cells                 4.3%                            at most 35%
utilization, routed                 51.7% (46% at the floorplan)    reported
standard-cell idle over full power  0.091 (2.41 mW over 26.45 mW,   at most 0.15
                                    TT, extracted wires)
=================================== =============================== ================

The clock tree's share of the standard-cell power rose with the doubled
leaves and the cluster buffers, from 1.0 to 1.5 mW idle and from 4.8 to
7.6 mW at full load. Every own check and its run on a bad input passed,
apart from ``make measure-check``, which failed on the two SRAM-inclusive
clock figures above.

signoff-5
---------

``signoff run signoff/clb.toml --record`` on the same database with the four
stale pending rows removed. It ran for 10 minutes.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 111 s
   PASS  electrical   13 of 13 items passed, 107 s
   PASS  drc          3 of 3 items passed, 446 s
   PASS  ir           2 of 2 items passed, 448 s
   PASS  clocks       16 of 16 items passed, 612 s
   SIGNOFF PASS clb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures. The block is signed off by the
sign-off command. Two of the project's own targets stay open in
``signoff/pending``: the clock insertion delay and skew with the SRAM clock
pins counted (``clock_2.rst``).

signoff-6
---------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` after adding the SRAM
clock feed to the ECO round (commit 016e121, ``clock_2.rst``). Only the round
and the later stages reran.

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 105 s
           fail hold/func/FF: -0.000701 ns (at least 0), in_ctl_flit[303]$_DFF_P_/QN to u_tx_stage.g_ctl_queue[2].entry[7][47]$_DFF_P_/D; 3 of 19174 endpoints miss, by 0.000846 ns in all
           fail hold/shift/FF: -0.000701 ns (at least 0), ...
   PASS  clocks       16 of 16 items passed, 650 s
   SIGNOFF FAIL clb (not signed off): 27 passed; failed: slack

The own checks were stopped after ``make measure`` (all 15 limits met,
``scan-sim`` passed). The change was taken out again, and the figures of this
run were not kept in ``runs/signoff.csv``, which still holds signoff-5's.
