First placement of the full design
==================================

The first run of the whole RTL through synthesis, floorplan, power grid,
global placement, scan-flop swap and stitching, and detailed placement. It was
made with ``make place NUM_THREADS=8`` on the RTL with ``CTL_DEPTH`` = 12, with
the functional and shift constraints both loaded.

Cell count and ``CTL_DEPTH``
----------------------------

The plan estimated about 48,000 cells. The first synthesis gave far fewer, so
``CTL_DEPTH`` was set to 12, the top of its range, which is the setting
nearest 48,000. The design stays well below the estimate with it. Nothing was
added to reach the estimate, because logic added for size would serve no
function.

=========== ================= ================= ==============
CTL_DEPTH   synthesis cells   cell area um2     flops
=========== ================= ================= ==============
8           25,680            13,400            not recorded
12          28,421            13,900            8,208
=========== ================= ================= ==============

After placement the design holds 31,165 cells (5,332 um2 of standard cells,
9,597 um2 of macros, 57 clock gates, 8,214 flops).

Floorplan
---------

======================== =================================
item                     value
======================== =================================
die                      251.64 x 125.82 um
core                     249.48 x 123.66 um (2:1)
instance area            14,076.7 um2
utilization              45.6% (target 46%)
Vt shares at placement   LVT 41.5%, RVT 53.4%, SLVT 5.1%
======================== =================================

At this size the staging macros (28 um) and the replay macros (84 um) leave
only an 11.7 um south band in the transmit half, and rows under 14 um get no
taps. The floorplan script therefore puts the replay row flush with the south
edge, and the PHY-side transmit logic goes into the columns between the
replay pairs. The receive-queue pair next to the seam is moved west to keep a
14 um channel from the staging pair. At the planned size the script returns
to the planned south band by itself.

Timing
------

Setup at SS met in both modes after placement, before the clock tree, with
scan flops, clock gates, OCV and uncertainty in. The repair log:

.. code-block:: text

      Iter   |   Area   |    WNS   |   StTNS    | Worst
          0* |    +0.0% |  -16.131 |      -16.8 | u_chi_ingress.mesh_credits\[15\]$_SDFFE_PN0P_/D
       final |    +0.0% |   20.034 |        0.0 | u_chi_ingress.mesh_credits\[5\]$_SDFFE_PN0P_/D

The paths left nearest the limit end in the ingress credit counters and in
the packer register's CRC bits (``pack_frame[496]`` to ``[511]``), which
follow the staging RAM read. The worst crossing path, from the register
port's request address to the core's read data, has 311 ps to spare against
its 1.0 ns bound.

Hold shows -16 ps at the replay RAM inputs with ideal clocks. It is repaired
after the clock tree, with the SRAM clock pins hung on the register tree.

Not yet run
-----------

A first clock-tree trial on this database stopped in hold repair (RSZ-0060,
the hold-buffer cap). At SS the clock latency ran from 370 to 586 ps and the
skew from 216 to 395 ps, against 350 and 80 ps, and about 5,300 endpoints
missed hold at FF (2,335 scan inputs, 1,611 macro pins, 1,393 others). The
gated branches are deep (branch gate, synthesis gate, then the tree), and the
tree builder balances them with chains of delay buffers. Routing, GDS and the
whole sign-off were not run, so insertion delay, skew, hold-buffer share, IR
drop and power have no signed figure yet.
