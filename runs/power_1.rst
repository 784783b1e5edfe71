Power recovery 1: baseline, plan and trials
===========================================

Release 1.2 draws 27.146 mW in its standard cells at full load and 2.537 mW
idle (TT, ``make power-ratio``). Release 1.3 is a rebuild of the same
function, outline and pins whose standard cells must draw at least 10% less
at full load, with every target met and no margin of release 1.2 given away.
This record holds the baseline, the plan drawn from it and the trials that
chose the build.

Typical-corner parasitics
-------------------------

The power runs at TT used to read the SS hand-off SPEF. ``make power-ratio``
now extracts a TT SPEF of its own beside the hand-off files
(``handoff/clb_tt.spef``, from ``scripts/handoff_spef.tcl`` with the TT
Liberty). The kit has one set of extraction rules and one set of via
resistances, so the TT file holds exactly the SS file's wires: apart from its
header the two are the same, and the ratio of release 1.2 stays at 0.093
(2.537 over 27.146 mW) in run power-base.

Baseline (run power-base)
-------------------------

``make power-ratio power-breakdown`` on release 1.2's routed database, the one
signed off in run release-5, with the locked bench's idle and workload windows
(1,500 and 2,000 cycles), TT and the TT SPEF. ``scripts/power_breakdown.py``
puts every instance in one group from the tool's own per-instance power, and
the groups add up to the tool's total. Combinational cells count to the unit
of the nearest register or macro they feed. The SRAM clock pins' share of the
tree's net switching is an estimate from their Liberty capacitance and the
edges counted in the window.

.. code-block:: text

   group (mW)                                            idle      full  full %
     clock: tree buffers and inverters                  1.522     5.477   20.2%
     clock: clock gates                                 0.044     2.399    8.8%
     clock: register clock pins                         0.683     4.450   16.4%
     clock: SRAM clock pins (estimate)                  0.000     0.233    0.9%
     registers: data internal                           0.159     3.305   12.2%
     registers: output switching                        0.000     1.415    5.2%
     combinational: port strips                         0.000     1.442    5.3%
     combinational: transmit staging and ingress        0.000     1.147    4.2%
     combinational: packer and transmit CRC             0.000     2.233    8.2%
     combinational: replay path                         0.000     0.626    2.3%
     combinational: receive CRC and checker             0.000     1.630    6.0%
     combinational: receive queues and egress           0.000     1.598    5.9%
     combinational: register port and settings          0.000     0.000    0.0%
     combinational: link control                        0.000     0.003    0.0%
     combinational: other                               0.000     0.023    0.1%
     combinational: unattributed                        0.007     0.043    0.2%
     hold buffers                                       0.000     1.018    3.7%
     leakage, SLVT                                      0.086     0.071    0.3%
     leakage, LVT                                       0.034     0.031    0.1%
     leakage, RVT                                       0.002     0.002    0.0%
     standard cells                                     2.537    27.146  100.0%
     clock network, all four rows                       2.248    12.559   46.3%

   unit                               registers  clock pins      data
   port strips                             1768       1.376     1.402
   transmit staging and ingress            3535       0.178     0.422
   packer and transmit CRC                 1245       1.264     1.296
   replay path                               96       0.098     0.039
   receive CRC and checker                  705       0.716     0.957
   receive queues and egress                582       0.592     0.539
   register port and settings              230       0.156     0.037
   link control                             60       0.058     0.020

The clock network is 46% of the full-load figure. Within the tree, the 232
cluster buffers (BUFx12f, SLVT, each driving 4.6 leaf cells on average) draw
3.66 mW, and the 928 clones of the synthesis clock gates (ICGx5, SLVT, 7.5
flops each) 2.25 mW. A BUFx12f draws about 9.7 uW of internal power at 1 GHz
whatever it drives, and its Liberty gives a BUFx4f a third of that energy.
Every register is an LVT scan flop, and 4,015 hold buffers (HB4xp67, RVT)
sit mostly on port paths: 1,253 behind input ports, 869 in front of the input
registers and 1,161 behind the registers of output ports.

Plan
----

Each lever names the group it acts on and the saving the table supports. The
target is 2.71 mW (10% of 27.146).

================================= ======================================= ============
lever                             group and reason                        expected mW
================================= ======================================= ============
cluster buffers BUFx12f to BUFx4f tree buffers: 232 cells, internal power 1.4 to 1.6
                                  is 2.25 mW and falls to about a third
fewer clock-gate clones           clock gates: a clone costs about 2.4 uW 0.3 to 0.5
                                  at full load; larger leaf groups (16
                                  flops within 28 um) cut the count
LVT cluster buffers               about a fifth of their internal power   0.1
Vt recovery on the routed block   registers and buffers off the tree,     0.2 to 0.4
                                  LVT to RVT where every pin keeps 60 ps
                                  of setup slack
================================= ======================================= ============

Levers weighed and not taken in this build:

* Register gating by RTL. 717 registers run on ungated clocks, 0.69 mW of
  clock-pin power. About 200 of them are rarely written at full load (error
  counters, limits, credit limits, timers), 0.2 mW, less the cost of their
  gates. Their synchronous reset comes before the enable, which synthesis's
  clock gating does not take. At under 1% this does not justify an RTL
  change under the freeze.
* Hold buffers. They are set by the port budgets at the input and output
  registers, not by the macros' clock arrival (about ten sit on macro
  pins), so the tree can remove few of them.
* Downsizing by setup slack. It changes footprints and needs a new route,
  and the setup floor leaves little room after the Vt recovery.
* Wire capacitance by floorplan. The repair buffers that drive long nets
  (1,700 cells, 2.8 mW with their nets) follow the data across the die from
  the PHY edge to the CHI edge, which the floorplan fixes.

Goals, set before the trials:

* ``make power-ratio``: full load at most 90% of 27.146 mW (24.431 mW), idle
  at most 2.537 mW, the ratio at most 15%. Run on the baseline itself, the
  full-load goal misses, as it must.
* ``signoff/clb.toml``: ``power_mw`` at most 126.5 mW. In release-5 the
  sign-off workload drew 127.97 mW, of which 15.85 mW in standard cells and
  5.16 mW in the clock group, and the plan takes about 28% off that group.

Trials
------

Each trial is judged at the clock-tree stage with the same scripts, windows,
corner and placement parasitics against a control built from the same RTL
with release 1.2's settings (``make power-breakdown POWER_STAGE=4_cts`` and
``make measure FINAL_STAGE=4_cts FINAL_PARASITICS=estimate``).

========= =================================== ======= ======= ============ ============= ============ =========
trial     change against the control          full mW idle mW skew SS / FF insertion SS  setup / hold clones /
                                                              ps           / FF ps       ps           clusters
========= =================================== ======= ======= ============ ============= ============ =========
control   release 1.2's settings, folded RTL  27.278  2.555   79.6 / 74.0  319.9 / 238.5 +1.3 / +8.9  969 / 249
power-t1  cluster buffers BUFx4f, SLVT        25.811  2.166   72.6 / 57.5  310.4 / 219.0 +0.8 / +7.7  969 / 249
power-t1b power-t1, leaf groups within 28 um  24.918  2.120   70.4 / 54.0  304.7 / 212.9 +0.6 / +5.7  729 / 220
power-t2  power-t1b, leaf groups of 24 within 23.743  1.810   89.4 / 69.4  320.0 / 218.8 +7.0 / +9.2  583 / 195
          32 um, LVT gates, leaf and cluster
          buffers
power-t3  power-t1b, LVT cluster buffers,     24.842  2.082   76.6 / 55.6  315.1 / 216.7 -1.8 / +2.6  729 / 220
          BUFx6f on the SRAM clock pins
power-t4  power-t1b, leaf groups of 24 within 23.919  1.881   89.1 / 68.7  317.0 / 217.3 -1.0 / +6.5  583 / 194
          32 um, LVT cluster buffers
========= =================================== ======= ======= ============ ============= ============ =========

Setup and hold are the clock-tree stage's own figures on placement estimates.
The smaller cluster buffer both saved power and narrowed the skew, since the
tree above it sees a lighter load. Grouping leaves within 28 um instead of
20 um took 240 gate clones out for another 0.9 mW. Larger groups (24 flops
within 32 um) saved 1.0 to 1.2 mW more but left the transmit staging's
fullest leaves 89 ps after the earliest flop at SS, with SLVT gates as well
as LVT ones (power-t2 and power-t4), so they fail the skew floor. LVT cluster
buffers and a smaller SRAM clock buffer saved 0.08 mW and cost 6 ps of
skew (power-t3). The build takes power-t1b's settings.

The Vt recovery was tried on release 1.1's routed block, on the input of its
swap stage (run power-vt), with the swap stage's leaf balance judging SS and
FF in the same run. The recovery's own floor was 15 ps there; the build uses
18 ps.

============================ ============== =================================
figure                       release-5      power-vt
============================ ============== =================================
cells moved from LVT to RVT  none           13,749 (38 of 13,787 taken back)
setup, flow extraction       +22.9 ps       +15.7 ps
hold, flow extraction        +2.7 ps        +9.8 ps
skew SS / FF                 73.8 / 78.2 ps 72.7 / 71.4 ps
full load, standard cells    27.146 mW      26.629 mW
idle                         2.537 mW       2.469 mW
============================ ============== =================================

Together, the clock-tree stage's 8.7% and the recovery's 1.9% come to about
10.5%, which leaves little margin over the 10% goal.

Outcome
-------

The build with power-t1b's settings and the Vt recovery came to 24.552 mW
at full load in run release-7, 90.4% of the baseline, and missed the 90% goal
by 0.12 mW (``release_7.rst``). The tree's buffers gave 2.06 mW, about the
plan's estimate for the cluster buffers, but the clock-gate clones gave only
0.05 mW of the 0.3 to 0.5 mW expected, because each remaining clone drives
more flops and its output net carries their load. The Vt recovery gave 0.35
mW on registers, inside the plan's range. Sign-off's ``power_mw`` goal was met
(126.34 mW against 126.5). This is one full build. The trials power-t2 and
power-t4 would have passed the power goal at the clock-tree stage but failed
the skew floor.

In run power-vt2 the recovery also took SLVT cells off the clock tree, on
release-7's ECO-round output. It swapped too much at first (setup -34.7 ps),
took 221 swaps back in two rounds and stopped at +4.4 ps of setup with no
recovered cell left on the failing paths, so the stage failed. A swap there
changes the input load that a cell on the path drives, which the take-back
does not look for. No power figure came out of that run, and a further build
has not been run.
