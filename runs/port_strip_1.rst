Port strips, judged at placement and global route (runs rebuild-1.0, strip-1 to strip-3)
========================================================================================

Release 1.0's hand-off timing model missed the block's own hold slack at FF on
22 ports by more than the integrator check's 10 ps band. The model lumps a
port's pin net into a capacitance at the pin, and those ports had long pin
nets: the macros stood flush against the pin edges, so a port register sat
beyond a macro from its pin. These runs move the port registers into strips
of standard-cell rows beside their pins (specification, Floorplan) and judge
the change before routing. All runs use 8 threads.

Runs
----

rebuild-1.0
   Commit 8d9fe28 (release 1.0) built again in a folder of its own, through
   GDS, for the figures that release 1.0's records do not hold.

strip-1
   Uncommitted work between cbdd58c and 44a3ded: the strips and the port
   registers placed in them, nothing else.

strip-2
   strip-1 with the port buffer of each port that has no register of its own
   (an input into logic) placed beside its pin, and the scan enable tree's
   root buffer at ``scan_en``'s pin.

strip-3
   Commit 44a3ded: strip-2 with the clock tree balance routing each edit of
   the root chains before it estimates it.

Figures
-------

Timing is the flow's own: placement estimates, then global routes, SS and
FF in both modes, with the flow's margins (20 ps setup, 10 ps hold).
Skew and insertion delay are ``make measure`` on the global-route database
with ``FINAL_PARASITICS=estimate``. The pin-net figure is
``scripts/pin_nets.py``: the largest wire capacitance on a port's net, and the
count over 5 fF. "not kept" marks a figure of a database that was
overwritten before it was measured.

============================================ ============= ============= ============= =============
figure                                       rebuild-1.0   strip-1       strip-2       strip-3
============================================ ============= ============= ============= =============
pin nets at placement (estimate), largest    22.8 fF       13.9 fF       not kept      not kept
pin nets at placement, ports over 5 fF       371           6             not kept      not kept
pin nets at global route (estimate)          not measured  not kept      3.20 fF, 0    3.20 fF, 0
pin nets routed, before the ECO round        37.0 fF, 238  -             -             -
setup slack at global route                  +20.2 ps      +17.6 ps      +0.2 ps       +1.8 ps
hold slack at global route                   +10.0 ps      +10.1 ps      +10.0 ps      +10.0 ps
global route overflow                        0             0             0             0
skew over flops, SS (FF)                     63.2 ps       not kept      84.8 ps       72.6 (61.9) ps
skew with SRAM clock pins, SS                72.8 ps       not kept      84.8 ps       72.6 ps
insertion delay, flops, SS                   314.5 ps      not kept      315.5 ps      295.7 ps
insertion delay with SRAM pins, SS           324.2 ps      not kept      315.5 ps      295.7 ps
cells at global route                        38,420        39,124        not kept      38,846
============================================ ============= ============= ============= =============

What each run showed
--------------------

rebuild-1.0. At placement 371 ports had more than 5 fF of wire on their pin
nets, the largest 22.8 fF on ``chi_txreq_flit[117]``; routed, 238 ports and
37.0 fF on ``chi_txreq_flit[102]``, the port that missed the band by most in
release 1.0. The floorplan database of this build is the start of sign-off's
``frozen`` check (``make reference-floorplan`` builds it alone).

strip-1. The floorplan log gives the derivation of the strips:

.. code-block:: text

   strip: north west, 612 port registers over 122.7 um, 4.99 a micron, 8.89 um of row a micron: 15 rows
   strip: north east, 612 port registers over 122.5 um, 4.99 a micron, 8.10 um of row a micron: 14 rows
   strip: south west, 512 port registers over 122.3 um, 4.19 a micron, 6.78 um of row a micron: 12 rows
   strip: south east, 512 port registers over 122.7 um, 4.17 a micron, 7.43 um of row a micron: 13 rows
   strip: north 4.05 um, south 3.51 um
   port strip: 1224 port registers on the north edge in 12 of 15 rows, largest displacement 2.97 um
   port strip: 1024 port registers on the south edge in 12 of 13 rows, largest displacement 2.97 um

A fill of 0.5 would have asked for 18 and 15 rows; the staging macros would
then have overlapped the replay row in height by 1.3 um, 1.2 um from it side
by side, so the fill is 0.6, the most the core's height leaves. Every pin
and the outline compared equal with rebuild-1.0's floorplan database. The
pin nets of the strips' ports fell under 1.4 fF. Six ports stayed over 5 fF: the
four credit returns ``chi_tx*_lcrdv`` (8.5 to 13.9 fF), ``scan_en`` (7.9 fF)
and ``phy_link_up`` (7.1 fF). None of them has a port register: they enter
logic, and their port buffer, or the scan enable tree's root, had been
placed among the loads. Timing at global route stayed within 3 ps of
rebuild-1.0, and the worst setup path was inside the receive queue, not at a
port. Hence strip-2.

strip-2. With those buffers beside their pins no port net carried more than
3.2 fF. Two things got worse. Skew read 84.8 ps against the limit of 80: the
earliest flops were in the receive branch (230.6 ps) and the latest in the
south-west strip behind the ungated tree (315.5 ps). The tree balance after
the clock tree had estimated the ungated tree 7.2 ps from the latest one,
but once the block was routed again it came out 303.0 ps against 275.2 to
296.2 for the others. The balance adds delay buffers ahead of a root and
estimates on global routes, and the nets of the new buffers had no route, so
the estimate took them as bare pins. Setup at global route fell to +0.2 ps
on ``u_rx_queue.g_net[0].read_pointer[0]`` to ``room_after_commit``, behind
two RVT ``HB4xp67`` hold buffers (228 ps) that hold repair after the tree put
on the pointer's shared fan-out; this path is not at a port.

strip-3. The balance now opens an incremental global route before each edit
of the root chains and closes it after, so that the estimate sees the new
nets routed. The tree centres came out within 10.6 ps of each other after
the next global route (278.7, 280.0, 289.3 and 286.7 ps), and skew fell to
72.6 ps at SS and 61.9 ps at FF, with the SRAM clock pins inside that range.
The same hold-buffered path leads setup at +1.8 ps at global route. It was
left to the ECO round and the Vt swap stage, which in release 1.0 took a path
of the same kind from -18.4 to +19.2 ps; the release run is the test of that
(``release_2.rst``).

The placed picture of strip-1 showed the strips as bands of port registers
along both edges, the receive queues 6 um lower and their west column 14 um
off the west edge; the final picture is ``clb_floorplan.png``.
