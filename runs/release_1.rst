Release 1.0 (release-1)
=======================

The release block was built from a fresh clone of the repository in an empty
build folder, with ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record``. That
target runs every stage to GDS, ``signoff run``, the project's own checks with
their failing inputs and the hand-off views. Release 1.0 is tag ``v1.0``.

How the run went
----------------

The clone started at commit 3eb1cb6. It was moved forward twice, with ``git
pull`` in the clone and ``make signoff`` started again, and each time only the
stages whose inputs had changed ran again:

=========== ============ =================================================== ==========
part        commit       stages                                              time
=========== ============ =================================================== ==========
1           3eb1cb6      synthesis to detailed route; stopped at the start   39 min
                         of the ECO round, whose incremental route had
                         stopped with DRT-1231 on the same block in the
                         working folder (``clock_3.rst``)
2           e83c714      ECO round (whole reroute on the guides), fill,      about 40
                         GDS, ``signoff run``; stopped in the own checks     min
3           cd301d5      Vt swap stage, fill, GDS, ``signoff run``, own      28 min
                         checks, hand-off views
=========== ============ =================================================== ==========

Part 2's sign-off failed only ``slack``, on an input behind an RVT hold buffer
that the ECO round's hold repair had put there:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 77 s
           fail setup/func/SS: -0.034128 ns (at least 0), chi_txrsp_lcrdv to
           u_chi_egress.g_channel[2].credits[3]$_SDFF_PN0_/D; 2 of 19153 endpoints miss

The flow's extraction read -18.4 ps there. The Vt swap stage after the round
(``flow/clb/swap.tcl``) moves hold buffers on paths within the setup margin to
a faster flavour of the same footprint while hold keeps its floor. On this
database it swapped six buffers and read setup +19.2 ps and hold +3.0 ps.

.. code-block:: text

   eco: 23.6 ps setup, -14.1 ps hold, 1.1 ps slew slack against a margin of 48.0 ps
   eco: 245 cells added, 11 resized, 479 moved, 0 removed, 1369 nets touched (1372 without wires)
   swap: hold10608 from HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_SL, setup 19.2 ps, hold 3.0 ps
   swap: 6 cells swapped, setup 19.2 ps, hold 3.0 ps

Part 3 gave:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 88 s
   PASS  clocks       16 of 16 items passed, 520 s
   PASS  ir           2 of 2 items passed, 399 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS clb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   scan-sim PASS: 17 chains, 77 to 521 flops, 8227 in all, 1298 cycles shifted in 154 s, 6_final.odb
   reset-x PASS: rst_n released at 18.0 ns, reg_rst_n at 42.0 ns, 862 clk samples, 10 register reads, end at 879.0 ns
   figure clk_insertion_max_flops_srams ss 313.1 ps 350 PASS estimate
   figure clk_skew_flops_srams ss 75.0 ps 80 PASS estimate
   ratio             0.101 (limit 0.15)
   integrator check, corner ss, setup: PASS, 2367 ports compared, 0 unconstrained, 0 outside the band by more than 10 ps
   integrator check, corner ff, hold: FAIL, 2367 ports compared, 0 unconstrained, 22 outside the band by more than 10 ps
   own check integrator-check failed

Every ``-fails`` run failed on its bad input as it should. ``make signoff``
therefore ended with status 2, from the integrator check alone, which is listed
in ``signoff/pending`` and in the integration notes. The hand-off views were
written after it.

The release check, ``signoff run signoff/clb.toml --release``, then ran in the
same clone at commit 8d9fe28, which adds only the README, the regenerated
reports and this run's ``runs/signoff.csv``. It took 591 s and passed, with
the ``record`` check now comparing the figures against that file:

.. code-block:: text

   SIGNOFF PASS clb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The sign-off report, ``doc/signoff_report.rst``, was generated again from that
run's report and the measurements of part 3.

Figures before and after
------------------------

==================================== ============== ============== ==============
figure                               signoff-5      release-1      limit
==================================== ============== ============== ==============
setup slack, sign-off                +3.6 ps        +15.0 ps       0
hold slack, sign-off                 +7.9 ps        +4.2 ps        0
insertion delay, flops, SS           345.7 ps       299.7 ps       350 ps
insertion delay with SRAM pins, SS   362.6 ps       313.1 ps       350 ps
skew, flops, SS (FF)                 69.1 (55.4) ps 61.5 (51.6) ps 80 ps
skew with SRAM pins, SS (FF)         86.1 (67.5) ps 75.0 (56.6) ps 80 ps
clock slew at TT                     31.4 ps        31.2 ps        60 ps
port registers off the mean, SS      32.8 ps        28.2 ps        50 ps
signal slew, SS                      0.310 ns       0.302 ns       0.32 ns
IR drop VDD, VSS                     2.03%, 2.35%   2.03%, 2.35%   3%
power, workload at TT                127.3 mW       128.2 mW       reported
idle over full, standard cells       0.091          0.101          0.15
hold-buffer share                    7.0%           6.65%          10%
SLVT share                           4.3%           8.07%          35%
synthesized cells                    28,491         28,520         58,000
cell area                            6,353 um2      6,336 um2      reported
==================================== ============== ============== ==============

The clock figures of the signoff-5 column are those that ``make measure`` read
on the same database in run signoff-4. SRAM figures are estimates on
typical-only views.

Notes
-----

Sign-off's power figure adds ``power.macro_mw`` to each macro's Liberty power.
Its report gives 58.7 mW internal, 6.95 mW switching and 2.56 mW leakage, 68.2
mW in all, against a total of 128.2 mW: the difference is exactly the 60.0 mW
of ``power.macro_mw`` for 4 + 10 + 5 macros at 5, 3 and 2 mW, and the macro
figure of 111.9 mW holds both. The note in the report reads "the power of
fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64 is only what Liberty and
power.macro_mw state, if anything, so power and IR drop are estimates". The
limits were left as they are.

What went unchecked: the DRC deck ran on 68 of the die's 338 windows, as
sign-off samples them, and 46,193 markers in 16 rules that stock blocks break
too were not judged. The shift mode was not searched by the ``clocks`` check.
The integrator check was not run in the shift mode.
