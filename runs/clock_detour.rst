Clock net detour at global route (clknet_4_12__leaf_clk_tx)
===========================================================

In the reference build (commit 3988f63, the build of run release-5) the
transmit tree's leaf-level net
``clknet_4_12__leaf_clk_tx`` leaves global route with about 90 um more M5 than
release-2 gave it. Its driver stands in the north band just above the replay
macro ``g_ram[2]``, beside one cluster buffer and a load inverter, and its
other seven loads are cluster buffers in the logic column between ``g_ram[2]``
and ``g_ram[1]`` (x = 180.1 to 199.3 um). The pins span 43.8 um
(half-perimeter), and the guides ran 139.7 um, down over ``g_ram[2]`` to
y = 35 um and back up the column. The late branch put the latest flops of the
block at 327.9 ps at global route, and the Vt swap stage later hid most of it.
The tree stage's own global route, on which the tree roots were balanced, had
routed the same net in 49.6 um.

Cause
-----

The column below the staging macros is closed at its top. ``g_dat_ram[2]``
and ``g_dat_ram[1]`` cover x = 181.35 to 198.07 um from y = 90.67 um, and the
replay macros end at y = 90.62 um, so under M5 the column meets the north band
only through two gaps of about 1.2 um at the macro corners. The top pins of
``g_ram[2]`` (``clk``, ``ce_in``, ``we_in`` at y = 89.6 to 90.2 um) and the
lowest pins of ``g_dat_ram[2]`` sit at the same corner. The router needs 16
passes of rip-up and reroute to clear the overflow of its first route. We
wrote a congestion report after every pass (a run outside the flow, same
database and settings). In the first report, 18 of the block's 22 overflowing
gcells lie at that corner and the other 4 at the north-east corner of
``g_dat_ram[1]``, and in passes 9 to 12 the net is among the nets crossing
them:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:6 usage:13 overflow:7
       bbox = (181.2600, 90.6300) - (181.8300, 91.2000) on Layer -

In the last passes it was moved off the corner, over the replay macro, and the
router never shortens a net once its overflow is gone. Release-2 also needed
15 passes (where its overflow lay was not looked at), and the net came through
them with 33.6 um of M5.

The clock layer setting is not the cause. With clock nets allowed on M2 to M7,
the same layers as the signals, the net took the same kind of detour (160.7 um
of guide). On M3 to M7 it happened to stay direct (50.2 um), which shows that
the outcome depends on where the overflow passes leave the net. These two were
runs of the first pass outside the flow, at 4 threads. The net has no
non-default rule (the tree builder gave one only to 12 nets at the tops of the
trees), the block has no routing blockages, and global route adds nothing
around the macros (their 2 um halo applies to placement only).

Fix
---

``flow/lib/global_route.tcl`` routes every clock net again right after the
first pass, on the settled map. The incremental router reroutes only nets whose
pins have moved, so the driver of each clock net is taken off its net in one
incremental pass and put back in the next. 1,372 nets are rerouted. The two
clock nets driven from ports are not. The design still has the crowded
corners, so a clock net can in principle be detoured again in the reroute, and
``scripts/clock_detours.tcl`` is there to catch it. The corners themselves
belong to the floorplan, which this change leaves as it is.

.. code-block:: text

   [INFO GRT-0009] rerouting 1372 nets.
   [INFO GRT-0018] Total wirelength: 507653 um
   global route: 1372 clock nets routed again

Results at global route
-----------------------

Both columns are stage 5_1 from the same tree database (4_cts of commit
3988f63), with 8 threads. The right-hand column ran ``flow/lib/global_route.tcl``
directly with the change above. Its comment was shortened after the run, and
the commands are the same. Arrivals come from a session that read the
database and the functional constraints and estimated parasitics from the
global routes. They are the later of the two functional scenes, which is SS.

=================================================== =============== ===========
at 5_1                                              reference build with the fix
=================================================== =============== ===========
guide length of ``clknet_4_12__leaf_clk_tx``        139.7 um        49.6 um
of which M5                                         112.3 um        25.6 um
guide length over the pins' half-perimeter          3.19            1.13
wire capacitance of the net                         24.96 fF        9.21 fF
arrival at its seven column cluster buffers         255.5-261.8 ps  207.9-209.5 ps
arrival at the 177 pins two levels below it         247.1-327.9 ps  247.9-266.5 ps
clk flop arrivals (8,152 flops)                     228.1-327.9 ps  228.8-313.4 ps
spread of those arrivals                            99.9 ps         84.7 ps
clock nets over the detour limit                    1               0
total wirelength after the first pass               507,634 um      507,634 um
total wirelength after the clock reroute            (none)          507,653 um
overflow at the end of the stage                    0               0
setup endpoints failing before the repair           58              57
hold endpoints failing before the repair            365             210
hold buffers inserted                               63              7
worst setup slack after the repair                  0.24 ps         2.60 ps
cells                                               38,623          38,533
=================================================== =============== ===========

The rerouted net now goes down on M5 beside its driver, east on M6 along
y = 91.5 um and down into the column on M7. Over all clock nets the guides
shrank by 11 um in total. A few trunks grew by 5 to 8 um
(``clknet_2_0_0_clk_ungated`` 226.9 to 233.7 um) and none came near the limit.

Screening for detours
---------------------

``scripts/clock_detours.tcl`` (``make clock-detours``, one of the own checks
of ``make signoff``) reads the guides of a globally routed database and lists
the clock nets whose guide length is more than 2 times their pins'
half-perimeter and more than 50 um beyond it. The second limit keeps the
leaf nets from failing: 16 flops within about 5 um come out at up to 2.5
times in whole gcells, and the leaf groups of release 1.3 (16 flops within
28 um) take up to twice their half-perimeter and 27 um beyond it as Steiner
trees. The runs below used an excess of 25 um, which the release 1.3 leaves
outgrew. It exits with an error on any such net, on a database without a
global route, and on a clock net without guides. ``make clock-detours-fails``
runs it with no room over the half-perimeter, where it must fail.

.. code-block:: text

   reference build 5_1:  clknet_4_12__leaf_clk_tx  10  43.8  139.7  3.19  M4 16.0, M5 112.3, M6 11.4  FAIL
                         clock detours: 1374 clock nets, 1 above the limit   (exit 1)
   with the fix 5_1:     clock detours: 1374 clock nets, 0 above the limit   (exit 0)
   release-2 5_1:        clock detours: 1372 clock nets, 0 above the limit   (exit 0)
   3_3_place:            no global route in build/clb/3_3_place.odb          (exit 1)

With the fix, the largest excess over the half-perimeter is that of
``clknet_2_0_0_clk_ungated`` (150.0 um span, 233.7 um of guide, ratio 1.56).

What failed or was not checked
------------------------------

* The first try reconnected each clock driver inside one incremental pass. The
  router rerouted nothing, since it compares pin positions, and the repair came
  out exactly as in the reference build.
* ``make global_route NUM_THREADS=8`` started again from global placement,
  because the working copy's stamps for 3_1 and 3_3 carried a thread count of
  4, so it was stopped and the stage script was run directly. The stamp of 5_1
  was not updated.
* Detailed route of the fix was started and was stopped by the kernel's
  out-of-memory killer halfway through its first pass, while another detailed
  route ran on the machine. The ECO round, the Vt swap and sign-off were not
  run either, so there is no routed skew or DRC figure for the fix. In the
  reference build's detailed route (5_2, extracted, SS) the net has 140.2 um
  of wire (111.2 um of M5), its column cluster buffers see the clock at 234.1
  to 240.8 ps against 183.4 ps beside the driver, and the clk flops span 214.0
  to 305.3 ps (91.3 ps).
* The staging macros still leave 1.2 um gaps at the replay macros' corners,
  which cause the overflow passes. That is a floorplan matter and was not
  changed here.
* The detour check's own failing case in make is the run with no room over
  the half-perimeter. The reference build's 5_1 was run by hand.
