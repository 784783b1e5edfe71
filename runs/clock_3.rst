Clock tree: SLVT clock cells, SRAM feed in the clock stage, finer balance
==========================================================================

With the SRAM clock pins counted, signoff-4 measured an insertion delay of
362.6 ps and a skew of 86.1 ps at SS (limits 350 and 80 ps). The flops alone
met both, at 345.7 and 69.1 ps. The aim here was about 340 and 75 ps with
every SRAM pin counted, so that a rebuild keeps some margin.

Where the delay goes
--------------------

We read the latest clock paths of the signoff-5 block at SS with the flow's
extraction (``5_2_route.spef``). The latest flop, a transmit control queue
entry at (90, 101) um, sits under the transmit tree, whose root gate stands
at the tree's centroid (182, 61) um. Its path has nine cells, and every one
of them is LVT apart from a repair buffer on the port net:

.. code-block:: text

     9.6 ^ clk (in)
    31.3 ^ clkbuf_port_clk/Y (BUFx12f_L)
    54.1 ^ wire6377/Y (BUFx16f_SL)          port net to the four roots
   103.9 ^ u_gate_tx.u_icg/GCLK (ICGx5_L)   84 um of wire ahead of it
   ...     four levels of the tree builder  20 to 31 ps each
   256.2 ^ clkcluster_108/Y (BUFx12f_L)     53 ps, input slew 48 ps
   287.3 ^ _43969__leaf18/GCLK (ICGx5_L)

Most of the time is cell delay. We swapped the masters of every clock cell in
memory and timed the same block again with the same parasitics (the delay
buffers ahead of the roots stayed LVT):

=============================================== ============= ============
clock cells                                     latest flop   latest SRAM
=============================================== ============= ============
as built, LVT                                   343.9 ps      362.1 ps
tree buffers and cluster buffers in SLVT        320.3 ps      330.9 ps
every clock cell in SLVT, gates included        308.3 ps      327.1 ps
as above, SRAM clock buffers BUFx16f            308.3 ps      326.7 ps
as above, SRAM clock buffers BUFx24             308.4 ps      329.4 ps
=============================================== ============= ============

A larger SRAM clock buffer does not help, because its delay is in the wire to
the two macro pins. All clock cells are now SLVT (commit 783a369), which
adds about 1,400 SLVT cells, 3.7 points of the SLVT share.

SRAM feed in the clock stage
----------------------------

Run signoff-6 fed the late SRAM clock buffers from the net ahead of their
cluster buffer in the ECO round. This now happens in the clock stage, after
the first balance, so that hold repair and routing see it: a buffer landing
after 90% of the flops is fed one level up, unless that would bring it ahead
of the earliest 10%. In the first trial (trial 2 below) the step moved five
buffers. One of them was fed from the upper net of the receive-queue tree,
whose driver sat far away. That net then drove 18 loads and 90 fF, and the
whole branch came late:

.. code-block:: text

    189.4 ^ clkbuf_1_1__f_clk_queue/Y (BUFx12f_SL)   18 loads, 89.9 fF, slew 69.5 ps
    365.8 ^ clkbuf_macro_11/Y (BUFx12f_SL)          176 ps with its wire
    372.1 ^ u_rx_queue.u_rsp.u_macro/rclk

The flop and SRAM maximum both read 372 ps there. The step now feeds a buffer
one level up only where that net's driver lies within a cluster span (20 um)
of it.

Balance of the four trees
-------------------------

The balance adds buffers ahead of the roots of the early trees. A buffer with
the slower input slew that it gives the root adds 25 to 37 ps, so rounding to
whole buffers left the trees up to 31 ps apart in trial 2 (centres 277 to 308
ps at global route). An SLVT trim buffer added about as much, so it does not
give a finer step. The root's own Vt does: the balance now tries one buffer
more or not, with the root in SLVT, LVT or RVT, and keeps the one of those six
that lands nearest the latest tree. On the placed block of trial 2 the trees
came within 4.6 ps of each other at the placement estimate.

Trials
------

The trials ran in the working build folder at 8 threads, from the placed
block of the current RTL.

========== ========================================================== ==============================
trial      flow                                                       result
========== ========================================================== ==============================
1          SLVT clock cells, SRAM feed in the clock stage             stopped at detailed routing for
                                                                      the balance below; global
                                                                      route: setup +0.8 ps, hold
                                                                      +10.0 ps, tree centres 277 to
                                                                      308 ps
2          as 1, with the finer balance                               routed; flop and SRAM maximum
                                                                      372 ps at SS (flow's
                                                                      extraction), from the feed on
                                                                      the queue tree's upper net
3          as 2, with the feed limited to a cluster span, which then  routed (run signoff-7); global
           moved no buffer                                            route: setup +20.2 ps, hold
                                                                      +10.0 ps, centres 288 to 299
                                                                      ps; after routing, at SS with
                                                                      the flow's extraction: latest
                                                                      flop 297.6 ps, latest SRAM
                                                                      312.1 ps
========== ========================================================== ==============================

Trial 3 is the committed flow, and the release run rebuilt it from a fresh
clone (``runs/release_1.rst``), where ``make measure`` gives the final
figures.

The ECO round of trial 3, then incremental, stopped in detailed routing with
DRT-1231 (a pin without an access point) on an untouched flop beside a new
hold buffer, ``u_link_ctrl.drain_count[8]``. Clearing the wires of every cell
beside a changed cell as well (3,889 nets rerouted in all) gave the same stop
in the second iteration, and a retry in the same session with every wire
cleared stalled at 283 violations for 64 iterations. The round therefore
routes the block again on its guides, as before. The incremental round had
routed clean once, on the signoff-5 block (237 cells added, 7 resized, 484
nets rerouted, hold from -15.1 to +9.6 ps).
