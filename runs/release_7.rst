Release 1.3 candidate (release-7)
=================================

Run release-7 built commit e771802 in a fresh clone with an empty build
folder under ``/var/cache``, with ``make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--record``. The build takes the settings chosen in
``power_1.rst``, the clock-net reroute at global route
(``clock_detour.rst``) and the ECO round that routes the whole block again
(``eco_round.rst``). Nothing was changed in the clone while it ran.

Sign-off passed and its ``power_mw`` goal was met, but two of the project's
own checks failed, so the build is not released: full-load power came to
90.4% of release 1.2's against a goal of 90%, and the integrator check put
one port 11.3 ps outside its band at FF, 1.3 ps beyond the 10 ps tolerance. Release 1.2 stays the current
release.

Working build and the first release run
---------------------------------------

The working build (run power-wb1, commit 795fe86) had the new clock tree
but not yet the clock-net reroute. Its global route left one tree net,
``clknet_3_7_0_clk_ungated``, at 2.7 times its pins' span, and setup went
from +20.6 ps at global route to -96.4 ps after detailed route. The ECO round
then added 537 cells, and its route of the 1,279 touched nets alone grew past
46 GB and was stopped by the kernel's out-of-memory killer. A first release
run (release-6, commit f7f67e3) had started with that round and was stopped
at global route, and release-7 started with the round routing the whole
block. The same round on the working build, run by hand afterwards, routed
clean and wrote every report, which checked the new code before release-7
reached it.

How the run went
----------------

==================================================== =============
part                                                 time
==================================================== =============
synthesis to clock tree                              11:10 to 11:23
global route (1,151 clock nets routed again)         11:23 to 11:33
detailed route                                       11:33 to 11:59
ECO round, whole block (288 cells added, 0 moved)    11:59 to 12:28
Vt recovery and leaf balance, fill, GDS              12:28 to 12:33
``signoff run signoff/clb.toml``                     12:33 to 12:42
own checks and hand-off views                        12:42 to 13:02
==================================================== =============

``make signoff`` took 112 min and exited with status 2.

.. code-block:: text

   eco: 10.2 ps setup, -5.6 ps hold, 14.4 ps slew slack against a margin of 48.0 ps
   eco: 288 cells added, 3 resized, 0 moved, 0 removed, 582 nets touched (0 of them by their pins alone)
   recover: 13739 cells from LVT to RVT with 60 ps of setup slack, setup -34.4 ps, hold 9.3 ps
   recover: round 0, 38 swaps taken back, setup 19.4 ps, hold 9.3 ps
   skew: 35 clock drivers swapped, func_ss: clk flops 234.9 to 289.4 ps, latest sink 305.7 ps, skew 54.6 ps over the flops and 70.8 with the SRAM pins
   skew: 35 clock drivers swapped, func_ff: clk flops 148.8 to 192.8 ps, latest sink 199.5 ps, skew 44.0 ps over the flops and 50.7 with the SRAM pins
   clock detours: 1153 clock nets, 0 above the limit

Sign-off:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 95 s
   PASS  frozen       3 of 3 items passed, 102 s
   PASS  gatesim      24 of 24 items passed, 371 s
   PASS  power        4 of 4 items passed, 400 s
   PASS  ir           2 of 2 items passed, 487 s
   PASS  clocks       16 of 16 items passed, 582 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS clb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The own checks:

.. code-block:: text

   scan-sim PASS: 17 chains, 77 to 515 flops, 8227 in all, 1286 cycles shifted in 144 s, 6_final.odb
   reset-x PASS: rst_n released at 18.0 ns, reg_rst_n at 42.0 ns, 862 clk samples, 10 register reads, end at 879.0 ns
   measure-check: all 17 limits met
   MISS: full load 24.552 mW is above 90% of the baseline's 27.146 mW (24.431 mW)
   own check power-ratio failed
   clock detours: 1153 clock nets, 0 above the limit
   integrator check, mode func, corner ss, setup: PASS, 2367 ports compared, 0 unconstrained, 0 outside the band by more than 10 ps, largest deviation -0.1 ps (scan_out[12])
   integrator check, mode func, corner ff, hold: FAIL, 2367 ports compared, 0 unconstrained, 1 outside the band by more than 10 ps, largest deviation 11.3 ps (reg_ack)
   own check integrator-check failed

Every ``-fails`` run failed on its bad input as it should.

Power
-----

``make power-breakdown`` on both routed blocks, TT, TT parasitics, the same
windows (full load, idle in parentheses):

=================================== ================ ================ =========
group (mW)                          release 1.2      release-7        change
=================================== ================ ================ =========
clock tree buffers and inverters    5.477 (1.522)    3.417 (1.094)    -2.060
clock gates                         2.399 (0.044)    2.346 (0.047)    -0.053
register clock pins                 4.450 (0.683)    4.336 (0.667)    -0.114
SRAM clock pins (estimate)          0.233 (0.000)    0.233 (0.000)    0
registers, data internal            3.305 (0.159)    3.067 (0.154)    -0.238
registers, output switching         1.415 (0.000)    1.407 (0.000)    -0.008
logic, port strips                  1.442            1.386            -0.056
logic, transmit staging             1.147            1.100            -0.047
logic, packer and transmit CRC      2.233            2.278            +0.045
logic, replay path                  0.626            0.674            +0.048
logic, receive CRC and checker      1.630            1.614            -0.016
logic, receive queues               1.598            1.514            -0.084
logic, other                        0.069 (0.007)    0.033 (0.004)    -0.036
hold buffers                        1.018            1.089            +0.071
leakage                             0.104 (0.122)    0.059 (0.072)    -0.045
standard cells                      27.146 (2.537)   24.553 (2.038)   -2.593
=================================== ================ ================ =========

The full-load figure fell by 9.6%, short of the 10% goal by 0.12 mW, and idle
by 19.7%. The tree's cluster buffers gave most of it. The clock gates gave
little although the build has 786 of them for 995, because each clone now
drives more flops and their output nets carry the same load. The Vt
recovery moved 13,701 cells to RVT, which left almost no LVT cell (LVT
leakage is 0.000 mW), so a further recovery has to take SLVT logic off the
clock tree. The hold buffers rose by 55, with 0.07 mW.

Sign-off's workload window read 126.34 mW against the goal of 126.5 mW
(127.97 mW in release 1.2): 14.24 mW in standard cells against 15.85, of
which the clock group fell from 5.16 to 3.80 mW.

Before and after
----------------

==================================== ================== ================== ========
figure                               release 1.2        release-7          limit or
                                                                           floor
==================================== ================== ================== ========
setup slack, sign-off                +18.8 ps           +15.6 ps           +10 ps
hold slack, sign-off                 +3.6 ps            +10.2 ps           +3.6 ps
insertion delay, flops, SS (FF)      304.8 (228.5) ps   289.4 (199.1) ps   350 ps
the same with SRAM pins (estimate)   304.8 (228.5) ps   305.7 (205.9) ps   350 ps
skew, flops, SS (FF)                 73.8 (78.2) ps     54.6 (45.0) ps     73.8
                                                                           (78.2)
the same with SRAM pins (estimate)   73.8 (78.2) ps     70.8 (51.9) ps
IR drop, VDD / VSS                   2.03% / 2.78%      2.01% / 2.77%      2.78%
clock slew at TT                     28.1 ps            38.4 ps            60 ps
port registers off the mean, SS      36.1 ps            23.5 ps            50 ps
pin nets, largest; over 5 fF         3.264 fF; 0        4.929 fF; 0        5 fF
integrator check, ports outside      SS 0, FF 0         SS 0, FF 1         0
largest FF deviation before the      8.7 ps             11.3 ps            10 ps
tolerance
full load, standard cells, TT        27.146 mW          24.552 mW          24.431
idle                                 2.537 mW           2.038 mW           2.537
idle over full                       0.093              0.083              0.15
power_mw, sign-off                   127.97 mW          126.34 mW          126.5
cells, synthesized / routed          28,534 / 38,704    28,534 / 38,527    58,000
cell area                            6,329.1 um2        6,231.3 um2
hold-buffer share                    6.52%              6.70%              10%
SLVT share                           7.76%              7.29%              35%
==================================== ================== ================== ========

``scripts/cell_kinds.py`` on both routed blocks:

====================== ================ ================
kind                   release 1.2      release-7
====================== ================ ================
registers              8,233 / 3,001.2  8,233 / 3,001.2
clock gates            995 / 319.2      786 / 252.1
clock buffers          377 / 91.2       365 / 57.4
hold buffers           4,051 / 412.5    4,106 / 417.6
buffers and inverters  9,879 / 701.7    9,839 / 697.5
logic                  15,169 / 1,803.3 15,198 / 1,805.5
====================== ================ ================

Cells and um2. Figures that came out worse than release 1.2's:

* Full-load power missed its goal by 0.12 mW (above).
* ``reg_ack`` at FF: the block's hold slack is 64.0 ps (68.0 ps without
  derates) and the model's 79.3 ps, 11.3 ps outside the band (6.9 ps in
  release 1.2). Why the model reads this path 15 ps longer than the block
  was not traced.
* The largest pin net grew from 3.264 to 4.929 fF (``chi_rxdat_flit[279]``).
  That net carried 1.20 fF after the detailed route and 4.93 fF after the
  ECO round. This record first put that down to the round's route of the
  whole block. Read later (``power_2.rst``), the cause is the round's hold
  repair: it put a new hold buffer ahead of the held pin-side cell on the pin
  nets of 122 inputs, and the legalizer placed 28 of them more than 15 um
  from their pins, since the port strips are full.
* Setup fell from +18.8 to +15.6 ps, which the recovery spends by design
  (its floor is 18 ps in the flow's extraction, and sign-off's must stay at
  10 ps or more).
* Clock slew at TT rose from 28.1 to 38.4 ps with the smaller cluster
  buffers.
* The latest SRAM clock pin came 0.9 ps later at SS (an estimate).
* Hold buffers rose from 4,051 to 4,106 after the ECO round's hold repair.

Not checked
-----------

``signoff run --release`` was not run, since the build is not a release.
The integrator check in the shift mode was not part of the run
(``integration_3.rst``). DRC ran on the windows that sign-off samples.
