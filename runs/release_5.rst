Release 1.2 (release-5)
=======================

Release 1.2 is release 1.1 with ECO 1 (``eco_1.rst``). This run builds
commit 3988f63 in a fresh clone of the repository with an empty build folder
under ``/var/cache``, with ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record``.
That rebuilds release 1.1 to GDS and runs ``signoff run`` on it with the
project's own checks and the hand-off views, as in release-4. Then it applies
ECO 1 to the rebuilt database and does the same for the ECO database under
``signoff/clb_eco1.toml``. Nothing was changed in the clone while it ran.

How the run went
----------------

========================================================= =============
part                                                      time
========================================================= =============
synthesis to global route                                 05:18 to 05:41
detailed route                                            05:41 to 06:07
ECO round of the flow (stage 5_3)                         06:07 to 06:39
Vt swap, fill, GDS                                        06:39 to 06:42
``signoff run signoff/clb.toml``                          06:42 to 06:51
own checks and hand-off views, release 1.1's database     06:51 to 07:07
ECO 1: edit, scratch route, splice, final database, GDS   07:07 to 07:10
``signoff run signoff/clb_eco1.toml``                     07:10 to 07:18
own checks and hand-off views, ECO database               07:18 to 07:35
========================================================= =============

``make signoff`` took 136 min 47 s and exited with status 0.

Release 1.1's database came out as release-4's: its final DEF is byte for
byte the same, and the flow's ECO round, the Vt swap and sign-off printed the
same lines and figures. The ECO database, its DEF and its synthesized copy are
those of run eco1-3 in the working build, and the two GDS files hold the same
layout (KLayout's layout compare), so the DRC runs of other seeds on eco1-3's
database (``eco_1.rst``) apply to this one.

ECO 1:

.. code-block:: text

   eco1: rx_seq_error$_SDFF_PN0_/D on _09238_, u_rx_check.nak_outstanding$_SDFFE_PP0P_/QN on _00249_
   eco1: fill removed for the gate: FILLER_81_1708
   eco1: eco1_seq_error_gate at (93.312, 22.950) MX
   eco_route: 41353 nets held as 1640331 obstructions, 3 nets left to route
   eco_route: _00249_ copied, 23 vias and patches
   eco_route: _09238_ copied, 15 vias and patches
   eco_route: eco1_seq_error_next copied, 17 vias and patches
   eco_route: 1 cell_added
   eco_route: 1 cell_removed
   eco_route: 0 cell_resized
   eco_route: 0 cell_moved
   eco_route: 1 net_added
   eco_route: 2 net_rerouted

Sign-off of release 1.1's database:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 103 s
   PASS  frozen       3 of 3 items passed, 109 s
   PASS  gatesim      24 of 24 items passed, 322 s
   PASS  drc          3 of 3 items passed, 368 s
   PASS  clocks       16 of 16 items passed, 540 s
   SIGNOFF PASS clb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Sign-off of the ECO database:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  frozen       6 of 6 items passed, 88 s
   PASS  bench        16 of 16 items passed, 98 s
   PASS  lvs          7 of 7 items passed, 146 s
   PASS  routing      6 of 6 items passed, 256 s
   PASS  gatesim      24 of 24 items passed, 273 s
   PASS  mutants      2 of 2 items passed, 322 s
   PASS  rtl          6 of 6 items passed, 333 s
   PASS  drc          3 of 3 items passed, 342 s
   PASS  ir           2 of 2 items passed, 360 s
   PASS  clocks       16 of 16 items passed, 481 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS clb_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``frozen`` held the ECO database's ports, pins, pin order, outline, clock tree
and placement to release 1.1's rebuilt routed database, and gave cells_added
1, cells_moved 0, cells_resized 0, cells_removed 0 and nets_rerouted 3 against
the goals of 1, 0 and 3. Sign-off's own count of logic cells rose from 26,584
to 26,608 and its count of synthesized cells from 28,520 to 28,534, while the
database gained one cell (placed cells 38,703 to 38,704). How sign-off counts
the other 23 logic cells was not traced.

The own checks on the ECO database, each ``-fails`` run failing on its bad
input as it should:

.. code-block:: text

   scan-sim PASS: 17 chains, 77 to 517 flops, 8227 in all, 1290 cycles shifted in 109 s, 6_final.odb
   reset-x PASS: rst_n released at 18.0 ns, reg_rst_n at 42.0 ns, 862 clk samples, 10 register reads, end at 879.0 ns
   measure-check: all 17 limits met
   measure-fails: every script failed or reported the miss as it should
   ratio             0.093 (limit 0.15)
   power_ratio failed as it should, see build/eco1/power/ratio_fails.rpt
   port-clock-fails: port_clock.tcl stopped at the unclocked register as it should
   integrator check, corner ss, setup: PASS, 2367 ports compared, 0 unconstrained, 0 outside the band by more than 10 ps
   integrator check, corner ff, hold: PASS, 2367 ports compared, 0 unconstrained, 0 outside the band by more than 10 ps
   integrator-check-fails: the check failed on the wrong model as it should
   make exit 0

The reset check ran on the patched RTL, and the power runs used the patched
bench. The same checks passed on release 1.1's database earlier in the run,
with the same figures as release-4.

Before and after
----------------

Sign-off's figures are its own; the rest are ``make measure``, ``make
power-ratio`` and ``make integrator-check`` on each database of this run.
SRAM figures are estimates.

==================================== ================ ================ ========
figure                               1.1 database     1.2 (ECO 1)      limit
==================================== ================ ================ ========
setup slack, sign-off                +18.8 ps         +18.8 ps         0
hold slack, sign-off                 +3.6 ps          +3.6 ps          0
insertion delay, flops, SS (FF)      304.8 (228.5) ps 304.8 (228.5) ps 350 ps
skew, flops, SS (FF)                 73.8 (78.2) ps   73.8 (78.2) ps   80 ps
hold-buffer share                    6.52%            6.52%            10%
SLVT share                           7.76%            7.76%            35%
idle over full, standard cells       0.093            0.093            0.15
IR drop, worst rail                  2.78%            2.78%            3%
port registers off the mean, SS      36.1 ps          36.1 ps          50 ps
power, workload at TT                127.97 mW        127.97 mW        reported
cells, synthesized / routed          28,520 / 38,703  28,534 / 38,704  58,000
pin nets, largest; ports over 5 fF   3.264 fF; 0      3.264 fF; 0      5 fF
                                                                       (own)
integrator check, ports outside      SS 0, FF 0       SS 0, FF 0       0
largest FF deviation before the      8.7 ps           8.7 ps           10 ps
tolerance
==================================== ================ ================ ========

Release check
-------------

The sign-off report, ``doc/signoff_report.rst``, the port clock tables of the
integration notes and ``clb_floorplan.png`` were generated from the ECO
database's reports and final DEF of this run, and ``runs/signoff.csv`` is the
one that the run recorded, with rows for both configurations. They go into the
commit that adds this record, which adds only records, regenerated reports and
that file. That commit, 24c8eef, is release 1.2. The release check then ran
in the same clone at 24c8eef (``signoff run signoff/clb_eco1.toml
--release``), took 8 min 31 s and exited with status 0:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 90 s
   PASS  frozen       6 of 6 items passed, 122 s
   PASS  gatesim      24 of 24 items passed, 348 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS clb_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Not checked
-----------

The integrator check was not run in the shift mode. DRC ran on sign-off's
sampled windows, and for the ECO's nets on the further draws of
``eco_1.rst``. Saturation of ``SEQ_ERRORS`` is not simulated.
