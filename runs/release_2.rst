Release 1.1 (release-2)
=======================

Release 1.1 moves the port registers of the north and south edges into strips
beside their pins (specification, Floorplan; trials in ``port_strip_1.rst``)
and corrects the reference register of the hand-off model's constraints
(``integration_2.rst``). Its block was built from a fresh clone of the
repository in an empty build folder under ``/var/cache``, with ``make signoff
NUM_THREADS=8 SIGNOFF_FLAGS=--record``, which runs every stage to GDS,
``signoff run``, the project's own checks with their failing inputs, and the
hand-off views.

How the run went
----------------

=========== ============ ======================================================= ==========
part        commit       what ran                                                time
=========== ============ ======================================================= ==========
1           44a3ded      synthesis to detailed route                             20:30 to
                                                                                 21:18
1           109029e      pulled at 21:01 while detailed route ran; it changes    21:18 to
                         only hand-off and check scripts that no stage reads;    22:10
                         ECO round, Vt swap, fill, GDS, ``signoff run`` (SIGNOFF
                         PASS), own checks until ``measure-check`` failed
2           31b3746      pulled at 22:11; Vt swap stage with the clock leaf      22:11 to
                                                                                 22:45
                         balance, fill, GDS, ``signoff run``, own checks,
                         hand-off views
=========== ============ ======================================================= ==========

Nothing ran twice in part 1: the pull came before any step that reads the
changed scripts. Part 1 was stopped by hand in ``measure-fails`` once
``measure-check`` had failed.

Part 1
~~~~~~

Sign-off passed every check on the first block:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 113 s
   PASS  frozen       3 of 3 items passed, 122 s
   PASS  clocks       16 of 16 items passed, 628 s
   SIGNOFF PASS clb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The ``frozen`` check compared the final block with release 1.0's floorplan
database (``make reference-floorplan``, from commit 8d9fe28): 0 changes in
pins, pin order and outline.

``make measure-check`` then failed:

.. code-block:: text

   clock_ss.rpt: MISS clk_skew_flops 83.6 ps, limit 80
   clock_ss.rpt: MISS clk_skew_flops_srams 91.3 ps, limit 80 (estimate)
   pin_nets.rpt: MISS pin_net_wire_max 5.155 fF, limit 5.0
   pin_nets.rpt: MISS pin_nets_over_limit 1 count, limit 0
   measure-check: 4 problems, 13 limits met

Skew had read 72.6 ps on the same tree at global route (strip-3). Routed, the
earliest flops of ``clk`` were on leaves of the ungated tree (228.1 ps) and
the latest on leaves of the transmit tree (311.7 ps), with a staging macro's
clock pin at 319.5 ps. At FF skew was 76.6 ps over the flops and 78.2 ps with
the SRAM pins. The fix is in the Vt swap stage: the earliest leaf drivers, and
the drivers above them where a leaf's slowest flavour is not enough, go to a
slower flavour of the same footprint, which needs no wire, while setup and
hold keep their floors. On part 1's ECO database it swapped 32 drivers and
read 66.1 ps over the flops and 73.9 ps with the SRAM pins, with setup and
hold unchanged (flow extraction).

The pin-net miss is one port: ``chi_txreq_flit[21]``, 5.155 fF, next
``chi_txreq_flit[1]`` at 4.967 fF. Its port buffer stood 13 um west of its
pin in the final block. Those pins lie in the control span next to the seam,
at 0.14 um pitch, where the strip holds 7 port registers a micron against the
5 a micron of the half-edge average that set the strip's depth. Each
legalization after a repair pushed the buffer further out of the full rows:
its x was 106.3 um after global placement, 102.9 after placement, 95.8 after
the clock tree, 94.0 after global route and 92.2 after the ECO round, against
its pin at 105.2. The floorplan check holds each port register to its pin at
placement, but not the port buffer, and not after placement. The Vt swap
changes no placement, so part 2 keeps this figure.

Part 2
~~~~~~

The Vt swap stage ran again with the clock leaf balance, and everything after
it:

.. code-block:: text

   swap: 11 cells swapped, setup 24.6 ps, hold 5.7 ps
   skew: clk flops 228.1 to 311.7 ps, latest sink 319.5 ps, skew 83.6 ps over the flops and 91.3 with the SRAM pins
   skew: 32 clock drivers swapped, clk flops 245.5 to 311.7 ps, skew 66.1 ps over the flops and 73.9 with the SRAM pins, setup 25.0 ps, hold 5.7 ps

Sign-off:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 110 s
   PASS  ir           2 of 2 items passed, 372 s
   SIGNOFF PASS clb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The own checks, each ``-fails`` run failing on its bad input as it should:

.. code-block:: text

   scan-sim PASS: 17 chains, 77 to 517 flops, 8227 in all, 1290 cycles shifted in 152 s, 6_final.odb
   reset-x PASS: rst_n released at 18.0 ns, reg_rst_n at 42.0 ns, 862 clk samples, 10 register reads, end at 879.0 ns
   pin_nets.rpt: MISS pin_net_wire_max 5.155 fF, limit 5.0
   pin_nets.rpt: MISS pin_nets_over_limit 1 count, limit 0
   measure-check: 2 problems, 15 limits met
   own check measure-check failed
   ratio             0.094 (limit 0.15)
   integrator check, corner ss, setup: PASS, 2367 ports compared, 0 unconstrained, 0 outside the band by more than 10 ps
   integrator check, corner ff, hold: PASS, 2367 ports compared, 0 unconstrained, 0 outside the band by more than 10 ps
   make signoff exit 2

``make signoff`` ended with status 2 from ``measure-check`` alone, on the
pin-net figure (part 1 above), and wrote the hand-off views after it. The
row is in ``signoff/pending``. The release check then ran in the same clone
at the release commit, which adds only records, regenerated reports and this
run's ``runs/signoff.csv``. That commit, 13c3415, is release 1.1. The check
took 10 min 19 s and exited with status 0:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 112 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS clb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The sign-off report, ``doc/signoff_report.rst``, and the port clock tables of
the integration notes were generated from part 2's reports before that
commit.

Before and after
----------------

The 1.0 column is release-1 (``release_1.rst``); the pin-net figure of 1.0
is from run rebuild-1.0, the same commit built again with the same cells.
Part 2 of this run gives the 1.1 column. Sign-off's figures are its own;
the rest are ``make measure``, ``make power-ratio`` and ``make
integrator-check``. SRAM figures are estimates.

==================================== =================== =================== ==============
figure                               1.0 (release-1)     1.1 (release-2)     limit
==================================== =================== =================== ==============
setup slack, sign-off                +15.0 ps            +21.9 ps            0
hold slack, sign-off                 +4.2 ps             +8.2 ps             0
insertion delay, flops, SS (FF)      299.7 (211.2) ps    311.7 (229.6) ps    350 ps
insertion with SRAM pins, SS (FF)    313.1 (216.2) ps    319.5 (231.2) ps    350 ps
skew, flops, SS (FF)                 61.5 (51.6) ps      66.1 (69.7) ps      80 ps
skew with SRAM pins, SS (FF)         75.0 (56.6) ps      73.9 (71.3) ps      80 ps
hold-buffer share                    6.65%               7.15%               10%
SLVT share                           8.07%               7.76%               35%
idle over full, standard cells       0.101               0.094               0.15
IR drop VDD, VSS                     2.03%, 2.35%        2.03%, 2.79%        3%
signal slew, SS                      0.302 ns            0.282 ns            0.32 ns
clock slew, TT                       31.2 ps             28.1 ps             60 ps
port registers off the mean, SS      28.2 ps             29.4 ps             50 ps
cells, synthesized / routed          28,520 / 38,665     28,520 / 39,102     58,000
pin nets, largest; ports over 5 fF   36.3 fF; 235        5.155 fF; 1         5 fF (own)
integrator check, ports outside      SS 0, FF 22         SS 0, FF 0          0
==================================== =================== =================== ==============

The VSS drop rose to 2.79% at staging macro 0 on the east edge, which the
north strip moved 6 um down; it stays under the limit with 0.21% to spare.
FF skew rose by 18 ps over the flops while SS skew stayed under 70 ps: the
leaf balance reads the latest arrival over both corners, which is the SS one,
and does not judge FF on its own.

What went unchecked: the DRC deck ran on 68 of the die's 338 windows, as
sign-off samples them, and 52,808 markers in 16 rules that stock blocks break
too were not judged. The integrator check was not run in the shift mode.

