Release 1.3 (release-8)
=======================

Run release-8 built release 1.3 in a fresh clone with an empty build folder
under ``/var/cache``, with ``make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--record``. Against release-7 (``release_7.rst``) the build
sizes the leaf clock gates and the cluster buffers to their routed load in
the ECO round, keeps the ports' pin nets out of that round's repair
(``power_2.rst``), takes the FF timing model from the earliest path
(``integration_4.rst``), and its Vt recovery takes back swaps on the loads
around a failing path as well as on the path.

``make signoff`` exited with status 0: SIGNOFF PASS with 28 checks, and every
one of the project's own checks passed. The release run, ``signoff run
signoff/clb.toml --release``, gave SIGNOFF PASS with 29 checks and exit
status 0.

How the run went
----------------

The clone was made at commit c8e8f4b. Its first ``make signoff`` stopped in
the swap stage at 15:36, where the Vt recovery's take-back left setup at
+16.6 ps, under its floor of +17.4 ps, with no recovered cell on the failing
paths (the case of run power-vt2). The same stage on a copy of release-7's
routed database, which gives the same 5_2 database, had shown it first; the
take-back was then widened to the loads of every net that the path reads or
drives and to the clock nets of its registers (commit f43a7ec). The clone was
moved to f43a7ec with ``git pull`` and ``make signoff`` run again. Between
the two commits only ``flow/clb/swap.tcl`` and documents differ, and make's
stamps follow the content of each stage's inputs, so stages 1 to 5_3 were
kept as the first pass made them, and the run went on from the swap stage.
Nothing else was changed in the clone.

==================================================== =============
part                                                 time
==================================================== =============
synthesis to clock tree                              14:10 to 14:21
global route                                         14:21 to 14:29
detailed route                                       14:29 to 14:54
ECO round, whole block (493 cells added, 918         14:54 to 15:20
resized, 0 moved)
swap stage, first pass (stopped)                     15:20 to 15:36
swap stage, second pass; fill, GDS                   15:36 to 15:40
``signoff run signoff/clb.toml``                     15:40 to 15:48
own checks and hand-off views                        15:48 to 16:08
==================================================== =============

The first pass ran 86 min and the second 32 min.

.. code-block:: text

   eco: 10.2 ps setup, -5.6 ps hold, 14.4 ps slew slack against a margin of 48.0 ps
   eco: 783 leaf clock gates sized: ICGx2 406 ICGx3 285 ICGx4 64 ICGx5 28
   eco: 220 cluster buffers sized: BUFx2 109 BUFx3 51 BUFx4f 60
   eco: 2372 pin nets of the ports kept out of the repair
   eco: 493 cells added, 918 resized, 0 moved, 0 removed, 2579 nets touched (0 of them by their pins alone)
   eco func_ss: setup -17.4 ps, hold 23.9 ps
   eco func_ff: setup 216.4 ps, hold 0.5 ps
   swap: 76 cells swapped, setup 17.4 ps, hold 0.5 ps
   recover: 13722 cells from LVT to RVT with 60 ps of setup slack, setup -36.5 ps, hold 9.4 ps
   recover: round 0, 211 swaps taken back, setup 17.5 ps, hold 9.6 ps
   recover: 13511 cells kept in RVT, setup 17.5 ps, hold 9.6 ps
   skew: 18 clock drivers swapped, func_ss: clk flops 231.5 to 292.2 ps, latest sink 305.6 ps, skew 60.7 ps over the flops and 74.1 with the SRAM pins
   skew: 18 clock drivers swapped, func_ff: clk flops 147.5 to 192.7 ps, latest sink 200.0 ps, skew 45.2 ps over the flops and 52.5 with the SRAM pins

After the ECO round's route, setup at SS read -17.4 ps in the flow's timing,
on paths through hold buffers that the round's repair had added; the swap
stage's first step moved 76 such hold buffers to a faster flavour of the same
footprint and brought setup back to +17.4 ps, as it is there to do.

Sign-off and own checks:

.. code-block:: text

   SIGNOFF PASS clb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   scan-sim PASS: 17 chains, 77 to 515 flops, 8227 in all, 1286 cycles shifted in 125 s, 6_final.odb
   reset-x PASS: rst_n released at 18.0 ns, reg_rst_n at 42.0 ns, 862 clk samples, 10 register reads, end at 879.0 ns
   measure-check: all 17 limits met
   full, baseline    27.146 mW, now 89.3% (at most 90%)
   idle, baseline    2.537 mW, now 78.0% (at most 100%)
   clock detours: 1153 clock nets, 0 above the limit
   integrator check, mode func, corner ss, setup: PASS, 2367 ports compared, 0 unconstrained, 0 outside the band by more than 10 ps, largest deviation 3.2 ps (scan_out[12])
   integrator check, mode func, corner ff, hold: PASS, 2367 ports compared, 0 unconstrained, 0 outside the band by more than 10 ps, largest deviation 1.5 ps (chi_txreq_flit[28])

Every ``-fails`` run failed on its bad input as it should.

Power
-----

``make power-breakdown`` on the routed blocks, TT, TT parasitics, the same
windows (full load, idle in parentheses), in mW:

=================================== ================ ================ ================ =========
group                               release 1.2      release-7        release-8        change
                                                                                       from 1.2
=================================== ================ ================ ================ =========
clock tree buffers and inverters    5.477 (1.522)    3.417 (1.094)    3.227 (1.034)    -2.250
clock gates                         2.399 (0.044)    2.346 (0.047)    2.181 (0.052)    -0.218
register clock pins                 4.450 (0.683)    4.336 (0.667)    4.324 (0.670)    -0.126
SRAM clock pins (estimate)          0.233 (0.000)    0.233 (0.000)    0.233 (0.000)    0
registers, data internal            3.305 (0.159)    3.067 (0.154)    3.063 (0.155)    -0.242
registers, output switching         1.415 (0.000)    1.407 (0.000)    1.410 (0.000)    -0.005
logic, port strips                  1.442            1.386            1.388            -0.054
logic, transmit staging             1.147            1.100            1.104            -0.043
logic, packer and transmit CRC      2.233            2.278            2.279            +0.046
logic, replay path                  0.626            0.674            0.673            +0.047
logic, receive CRC and checker      1.630            1.614            1.615            -0.015
logic, receive queues               1.598            1.514            1.516            -0.082
logic, other                        0.069 (0.007)    0.033 (0.004)    0.033 (0.004)    -0.036
hold buffers                        1.018            1.089            1.157            +0.139
leakage                             0.104 (0.122)    0.059 (0.072)    0.052 (0.062)    -0.052
standard cells                      27.146 (2.537)   24.553 (2.038)   24.253 (1.978)   -2.893
=================================== ================ ================ ================ =========

Full load came to 24.252 mW in ``make power-ratio``, 89.3% of release 1.2's
27.146 mW (goal at most 90%, 24.431 mW), idle to 1.978 mW (78.0% of 2.537
mW) and the ratio to 0.082 (limit 0.15). Against release-7 the clock drivers'
sizing took 0.19 mW off the tree buffers and 0.17 mW off the clock gates,
and the round's 205 further hold buffers added 0.07 mW: 0.30 mW in all, of
the 0.4 mW that the trials on release-7's block gave before any repair.
Sign-off's own workload run read ``power_mw`` 126.16 mW against its goal of
126.5 mW (release 1.2: 127.97 mW), of which 112.10 mW is the SRAM estimate
and 14.05 mW the standard cells (release-7: 14.24 mW, release 1.2: 15.85
mW).

Before and after
----------------

=================================== ================== ================== ========
figure                              release 1.2        release 1.3        limit or
                                    (release-5)        (release-8)        floor
=================================== ================== ================== ========
setup slack, sign-off               +18.8 ps           +11.1 ps           +10 ps
hold slack, sign-off                +3.6 ps            +9.4 ps            +3.6 ps
insertion delay, flops, SS (FF)     304.8 (228.5) ps   292.2 (198.9) ps   350 ps
the same with SRAM pins (estimate)  304.8 (228.5) ps   305.6 (206.5) ps   350 ps
skew, flops, SS (FF)                73.8 (78.2) ps     60.7 (46.0) ps     73.8
                                                                          (78.2)
the same with SRAM pins (estimate)  73.8 (78.2) ps     74.1 (53.5) ps
reg_clk insertion, skew, SS         94.3 ps, 9.3 ps    126.5 ps, 18.8 ps  350, 80
IR drop, VDD / VSS                  2.03% / 2.78%      2.02% / 2.77%      2.78%
clock slew at TT                    28.1 ps            37.4 ps            60 ps
port registers off the mean, SS     36.1 ps            26.4 ps            50 ps
pin nets, largest; over 5 fF        3.264 fF; 0        4.037 fF; 0        5 fF
integrator check, ports outside     SS 0, FF 0         SS 0, FF 0         0
largest FF deviation before the     8.7 ps             1.5 ps             10 ps
tolerance
full load, standard cells, TT       27.146 mW          24.252 mW          24.431
idle                                2.537 mW           1.978 mW           2.537
idle over full                      0.093              0.082              0.15
power_mw, sign-off                  127.97 mW          126.16 mW          126.5
cells, synthesized / routed         28,534 / 38,704    28,534 / 38,732    58,000
cell area                           6,329.1 um2        6,219.0 um2
hold-buffer share                   6.52%              7.05%              10%
SLVT share                          7.76%              7.30%              35%
=================================== ================== ================== ========

``scripts/cell_kinds.py`` on the routed blocks, cells and um2:

====================== ================ ================ ================
kind                   release 1.2      release-7        release-8
====================== ================ ================ ================
registers              8,233 / 3,001.2  8,233 / 3,001.2  8,233 / 3,001.2
clock gates            995 / 319.2      786 / 252.1      786 / 225.1
clock buffers          377 / 91.2       365 / 57.4       365 / 51.1
hold buffers           4,051 / 412.5    4,106 / 417.6    4,311 / 438.6
buffers and inverters  9,879 / 701.7    9,839 / 697.5    9,839 / 697.5
logic                  15,169 / 1,803.3 15,198 / 1,805.5 15,198 / 1,805.5
====================== ================ ================ ================

Figures that came out worse than release 1.2's, with their causes:

* Setup fell from +18.8 to +11.1 ps, 1.1 ps above the floor of 1% of the
  period. The Vt recovery spends slack down to 18 ps in the flow's timing by
  design, which read +17.5 ps here, and sign-off's extraction read 6.4 ps
  worse than the flow's (3.8 ps in release-7), so the recovery's floor of
  18 ps left less room than the 4 ps it was set for. Before the recovery, the sized clock drivers
  and the round's hold buffers had left +17.4 ps in the flow (release-7:
  +19.2 ps).
* Clock slew at TT rose from 28.1 to 37.4 ps: the smaller cluster buffers
  of release-7 (38.4 ps), and the sized drivers, which may take a sink's
  slew up to 50 ps at SS.
* The largest pin net is now ``reg_clk``'s, 4.037 fF against 1.370 fF in
  release 1.2, as in release-7 (3.994 fF there, behind the 4.929 fF of
  ``chi_rxdat_flit[279]``). Its port buffer, which drives the register
  port's tree net, stands beside the pin after placement, and the tree
  builder (``clock_tree_synthesis``) moves it to the middle of that net's
  eight sinks, 27 um east and 16 um north, 46 um from the pin (found by
  running the clock-tree stage again on this run's placed database with the
  buffer's place printed after each step, run cts-probe). In release 1.2 it
  ended 14 um north of where placement left it. The largest data-port pin net is 3.296 fF
  (``chi_rxreq_flit[69]``).
* ``reg_clk``'s insertion delay rose from 94.3 to 126.5 ps at SS and its skew
  from 9.3 to 18.8 ps (release-7: 122.9 and 15.5 ps), with the port buffer
  46 um away and its leaves sized down. The register port's clock runs at
  100 MHz, with 5,000 ps budgets at its ports.
* The latest SRAM clock pin came 0.8 ps later at SS (an estimate).
* Hold buffers rose from 4,051 to 4,311 (6.52% to 7.05% of cell area), from
  the ECO round's hold repair on the new clock drivers, for 0.14 mW.

Release run
-----------

Once the records of this run, ``runs/signoff.csv`` and an empty
``signoff/pending`` were committed (131dba6), the clone was moved to that
commit, which changes no input of any stage, and ``signoff run
signoff/clb.toml --release`` ran there from 16:11 to 16:21:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS clb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its exit status was 0. ``doc/signoff_report.rst`` was written from its reports
(``make signoff-report REPORT_RUN=release-8``).

Clock leaves (run leaf-count)
-----------------------------

The build was repeated to placement at commit 24d9445, whose stage inputs
are those of f43a7ec, in an empty build folder with ``make cts
NUM_THREADS=8``, and the leaf cells were counted on ``3_3_place.odb`` with an
OpenROAD script run by hand: every drive of a flop's clock pin, and every
clock gate apart from the three branch gates.

.. code-block:: text

   clock: 729 clones of synthesis clock gates, at most 16 flops within 28 um each
   clock: 66 leaf buffers for flops on tree nets
   clock: 220 cluster buffers, at most 8 leaf cells within 20 um each
   leaf gates 783 leaf buffers 66 distinct flop clock drivers 849 kinds BUFx6f 66 ICGx5 783

The release build has 849 leaves: 783 leaf clock gates (54 synthesis gates
and 729 clones) and 66 leaf buffers. Release-8's ECO round sized the same
numbers, 783 leaf clock gates and 220 cluster buffers.

Not checked
-----------

The integrator check in the shift mode was not part of the run
(``integration_3.rst``). DRC ran on the windows that sign-off samples.
