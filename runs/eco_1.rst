ECO 1: SEQ_ERRORS counts error episodes (runs eco1-1 to eco1-3)
===============================================================

From release 1.2 a frame dropped for a sequence gap adds one to
``SEQ_ERRORS`` only when no nak is outstanding, so that one frame lost on the
PHY while no error episode is open reads as one however long the replay
takes. The change is made as an ECO
on release 1.1's routed database (``build/clb/6_final.odb``), which ``make``
still rebuilds from the released RTL and scripts. These runs were made in the
working build at 8 threads, on the database of run release-4, which the
working build's stages equal.

The change
----------

One line of ``clb_rx_check``, in ``eco/seq_errors.patch`` with the reference
model and the bench:

.. code-block:: text

   -      rx_seq_error <= gap;
   +      rx_seq_error <= gap && !nak_outstanding;

We synthesized the patched copy (``build/eco1/1_synth.v``, by
``flow/lib/synth.tcl`` as for the release) and compared the fan-in cone of
``rx_seq_error`` with the released netlist. Elsewhere ABC maps the copy
differently, as it always does after any change, but the register's cone
changes only by one input. In the release the D pin is an AND5 of the reset
term and the gap terms; in the copy it is an AND3 whose first input is the
QN of ``u_rx_check.nak_outstanding`` (the flops keep the true value, so QN is
the inverse), with the reset and gap terms merged into the other two:

.. code-block:: text

   release 1.1   _09238_ <- AND5x1 _42432_ (reset term, gap terms)
   patched copy  _09238_ <- AND3x1 _42459_ (A: nak_outstanding QN, B: reset term, C: gap terms)

So the smallest edit is one AND2 between the old driver and the D pin, with
the nak register's QN as its second input. ``flow/clb/eco1.tcl`` finds both
registers by name and makes it.

Placement
---------

The gate needs 0.324 um (6 sites). The script looks within 15 um of the two
registers for a run of fill cells that adds up to exactly that width, and
takes the nearest. No placed cell moves and no tap is touched.

.. code-block:: text

   eco1: rx_seq_error$_SDFF_PN0_/D on _09238_, u_rx_check.nak_outstanding$_SDFFE_PP0P_/QN on _00249_
   eco1: fill removed for the gate: FILLER_81_1708
   eco1: eco1_seq_error_gate at (93.312, 22.950) MX

``FILLER_81_1708`` was a ``DECAPx2_ASAP7_75t_L``. The block keeps full fill,
since the gate takes exactly the decap's site.

Routing
-------

Run eco1-1 destroyed the wires of the two nets whose pins changed, gave the
three nets guides by an incremental global route, and ran ``detailed_route``
on the routed database. The router took every net as its own: track assignment
handled the whole block, and 70 s into its first iteration, at 20%, it held
18 GB. We stopped it.

.. code-block:: text

   [INFO DRT-0184] Done with 178589 vertical wires in 9 frboxes and 140173 horizontal wires in 5 frboxes.
       Completing 20% with 0 violations.
       elapsed time = 00:01:10, memory = 18053.67 (MB).

The router rips up and reroutes every net that has wires or guides. So ``flow/lib/eco_route.py``
routes the three nets in a scratch copy of the edited database in which they
are the only signal nets. Every other signal wire, and every port pin, is
turned into routing obstructions of its exact shapes: the wire is decoded
segment by segment with its end extensions, each via with its enclosures and
cut, and each patch. Those nets are then removed from the copy, so their
instance pins remain as pins of no net. ``flow/lib/eco_route.tcl`` routes the
copy, and the three nets' wires are copied back into the edited database
opcode by opcode.

.. code-block:: text

   eco_route: 41353 nets held as 1640331 obstructions, 3 nets left to route
   [INFO GRT-0018] Total wirelength: 84 um
   [INFO DRT-0199]   Number of violations = 9.      (first iteration)
   Total wire length = 79 um.                       (0 violations at the end)
   eco_route: _00249_ copied, 23 vias and patches
   eco_route: _09238_ copied, 15 vias and patches
   eco_route: eco1_seq_error_next copied, 17 vias and patches

The scratch route took 47 s at 8 threads and 4.7 GB. DRT-1231 did not occur:
the new gate's pins had access points, and no other pin was routed.

What changed
------------

``eco1.changes.rpt`` compares the final database with release 1.1's, cell by
cell and net by net (each net's wire opcodes and data):

.. code-block:: text

   cell_added eco1_seq_error_gate AND2x2_ASAP7_75t_R [93312, 22950] MX
   cell_removed FILLER_81_1708 DECAPx2_ASAP7_75t_L
   net_rerouted _00249_
   net_rerouted _09238_
   net_added eco1_seq_error_next

No other cell moved or changed size, and no other net's wires differ: the
router changed no net beyond the patch's own. Sign-off's ``frozen`` check
against the same start gave cells_added 1, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 3. It does not count fill, so the removed
decap needs no entry under ``except``. A first trial listed it there, and the
check failed on that entry ("frozen.except names that match no change").

The ECO configuration's goals bound these figures by the patch: one cell
added, none moved, three nets rerouted (the old next state now ending at the
gate, the nak register's QN with the gate as a new load, and the gate's
output).

Sign-off of the ECO database
----------------------------

Run eco1-2 signed off the groups logic, timing, layout and decks on the ECO
database. Its copy had been made from an empty patch (the RTL line was
missing), and equivalence caught it:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 204 s
           fail registers: 1 of 8235 registers' next states differ from the synthesised netlist: rx_seq_error

With the patch in place (run eco1-3), ``equiv``, ``rtl`` and ``frozen``
passed. In the same run ``make eco eco-checks eco-handoff`` at commit 3988f63
rebuilt the ECO from its stamps and ran the project's own checks on the ECO
database, each with its failing input, in 23 min 46 s with exit status 0:

.. code-block:: text

   scan-sim PASS: 17 chains, 77 to 517 flops, 8227 in all, 1290 cycles shifted in 149 s, 6_final.odb
   reset-x PASS: rst_n released at 18.0 ns, reg_rst_n at 42.0 ns, 862 clk samples, 10 register reads, end at 879.0 ns
   measure-check: all 17 limits met
   ratio             0.093 (limit 0.15)
   integrator check, corner ss, setup: PASS, 2367 ports compared, 0 unconstrained, 0 outside the band by more than 10 ps
   integrator check, corner ff, hold: PASS, 2367 ports compared, 0 unconstrained, 0 outside the band by more than 10 ps

The reset check ran on the patched RTL and the power runs used the patched
bench. Every other check of eco1-2 had passed: ``slack`` 39 of 39,
``electrical``, ``clocks``, ``ir``, ``routing``, ``lvs``, and ``drc`` with 0
violations on the 68 windows that its seed drew.

Sign-off's DRC runs the deck on 68 of the die's 338 windows, each about 11 um
square, drawn by its seed. The default draw held only part of the gate's
three nets, and not the gate's own window. We ran ``--only drc`` on the same
database with ``--seed`` 2, 3, 9 and 23. Seeds 3, 9 and 23 were picked because
their draws hold the window south of the gate, the gate's window and the event
register's pin. Seed 2 was a first blind draw, and draws that held nothing new
were stopped once their windows were written. Every one of the runs passed with
0 violations. Together their windows hold all 211 shapes of the gate and its
nets (each window taken as the extent of the M3 and M1 shapes in its clipped
GDS):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 496 s      (seed 2)
   PASS  drc          3 of 3 items passed, 555 s      (seed 3)
   PASS  drc          3 of 3 items passed, 520 s      (seed 9)
   PASS  drc          3 of 3 items passed, 670 s      (seed 23)
   211 shapes, shapes outside the union of drawn windows: 0

Timing and margins before and after
------------------------------------

Sign-off figures of release 1.1 (run release-4) and of the ECO database (run
eco1-2, same extraction and corners), and the project's own figures on each
(release-4's and eco1-3's ``make measure`` and integrator check):

=========================================== ================ ================
figure                                      release 1.1      ECO 1
=========================================== ================ ================
setup slack, func SS                        +18.762 ps       +18.762 ps
hold slack, func and shift FF               +3.642 ps        +3.642 ps
hold slack, func SS                         +22.477 ps       +22.477 ps
insertion delay over the flops, SS          304.8 ps         304.8 ps
skew over the flops, SS                     73.8 ps          73.8 ps
sign-off clock skew                         70.5 ps          70.5 ps
port registers off the mean arrival         36.1 ps          36.1 ps
static IR drop, worst rail                  2.78%            2.78%
power, workload at TT                       127.97 mW        127.97 mW
insertion delay over the flops, FF          228.5 ps         228.5 ps
skew over the flops, FF                     78.2 ps          78.2 ps
largest pin-net wire capacitance, SS        3.264 fF         3.264 fF
integrator check, ports outside, SS and FF  0 and 0          0 and 0
largest deviation at FF before tolerance    8.71 ps          8.74 ps
=========================================== ================ ================

The block's worst paths do not pass the gate. Its own paths, in the ECO
stage's extraction (``eco_timing.rpt``): setup through the gate leaves 279 ps
at SS, hold from ``nak_outstanding`` through the gate to ``rx_seq_error``
51.8 ps at FF, and the nak register's other loads, on its new wire, hold by
24.2 ps (``ack_due3``) and 33.1 ps (``nak_due3``) at FF. The largest
deviation in the integrator check is at ``phy_tx_data[478]`` in both, far from
the gate, and it moved by 0.03 ps, a change whose cause we did not trace. The release run repeats these figures (``release_5.rst``).

The bench against release 1.1
-----------------------------

The patched bench fails on release 1.1's RTL and on its netlists, and the
unpatched bench still passes on release 1.1 (16 of 16 bench items). On the
release 1.1 RTL (``signoff --only lock,design,bench``):

.. code-block:: text

   FAIL  bench        13 of 16
   errors,seed=3: BENCH FAIL cycle 2263: bad CRC to bridge: register 09 reads 0000000f, expected 00000000
   replay,seed=4: BENCH FAIL cycle 8613: replay end: register 09 reads 000000c6, expected 0000000d
   registers,seed=6: BENCH FAIL cycle 27303: counters: register 09 reads 00000019, expected 00000001

``--only gatesim`` with release-4's synthesized and routed netlists failed 18
of 24, the same three runs with the same lines from all four starts. The
errors run stops at cycle 2263, before its episode cases. Run alone with
``+test=episodes +keep_going`` on sign-off's binaries, they failed 58 times on
the RTL and 58 times on the routed netlist, for example:

.. code-block:: text

   lost frame, latency 2: register 09 reads 0000000f, expected 00000001
   gap while a nak is outstanding: ... reads 0000010f, expected 00000001
   first access after reg_rst_n in an episode: SEQ_ERRORS 30, expected 1

On the patched RTL the bench passed 16 of 16, coverage was 677 of 677 lines
and 345 of 346 branches, and the mutants 30 of 30 and 20 of 20 with no
survivor. The patched reference model fails its own episode test when made
to count every gap frame (``make eco-model-ref``).

Not checked
-----------

* Saturation of ``SEQ_ERRORS`` at 0xFFFF, which needs 65,535 episodes.
* The exact cycle in which a clear meets a counted gap (the bench bounds it).
* DRC on the windows that the gate's nets do not cross, beyond sign-off's own
  draw.
