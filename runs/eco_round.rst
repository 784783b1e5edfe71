ECO round routes only the nets it touched (stage 5_3)
=====================================================

This is run eco-round-1, on release 1.1's routed block (the input of stage
5_3 in the build of run release-5). Until now the timing round on the routed
block (stage 5_3) cleared every signal
wire after its repairs and routed the whole block again on its guides, because
an incremental detailed route had stopped with DRT-1231. In the reference
build's stage 5_3 the round added 80 cells and resized 7, the legalizer moved
890 unchanged cells around them, and the detailed route took 25 min 27 s of a
stage of about 32 min at 8 threads.

The round now works the way ECO 1 was routed. Every unchanged cell is locked
while the legalizer places the new and resized ones, so no other cell moves.
The nets on changed cells, and the nets whose pins changed, lose their wires
and are routed alone in a scratch copy of the block (``flow/lib/eco_route.py``
``hold``), in which every other signal wire and port pin is an obstruction of
its exact shape. The routed wires are then copied back (``splice``), and
``compare`` against ``5_2_route.odb`` must find no net rerouted outside the
route list and no net without wires, or the stage stops. Each step keeps its
database in the build folder (``5_3_eco_placed``, ``5_3_eco_scratch``,
``5_3_eco_scratch_routed``, ``5_3_eco``).

End-of-line keep-out at bare macro pins
---------------------------------------

We first routed the 181 touched nets alone. Pin access found every pin
(``#stdCellPinNoAp = 0``) and no DRT-1231 came up, but two markers stayed
from the 5th iteration to the 64th, and the route took 18 min 54 s:

.. code-block:: text

   violation type: Lef58EolKeepOut
       srcs: net:u_tx_stage.g_dat_ram\[2\].u_ram.rdata\[13\] iterm:u_tx_stage.g_dat_ram\[2\].u_ram.u_macro/rdata_out[22]
       bbox = (181.3490, 92.9040) - (181.3490, 92.9280) on Layer M4

The new route of ``rdata[13]`` lands on M4 on the track between the
macro's ``rdata_out[22]`` and ``rdata_out[23]``, 23 nm from the macro edge.
In the scratch copy those two pins belong to held nets. A held net's wire
becomes an obstruction and its pin stays as a bare pin shape, so the pin
shows the router an end-of-line edge that the pin and its wire together do
not have, and M4's ``LEF58_EOLKEEPOUT`` (0.048 um ahead, 0.024 um aside)
fires on the routed wire. With those two nets freed as well the route came
clean, but only at the 48th iteration (12 min 40 s).

So the round now also routes the held nets on macro pins within 1 um of a
routed net's macro pin (36 nets on this block, at 4 macro pins). Standard-cell
pins are on M1, which carries no signal wires, so they were left alone. If a
route still leaves violations, the stage frees the held nets that the report
names at them (their pins, or their wires on the marker's layer) and routes
again, at most three times.

Results
-------

.. code-block:: text

   eco: 38616 unchanged cells locked for legalization
   eco: 80 cells added, 7 resized, 0 moved, 0 removed, 181 nets touched (2 of them by their pins alone)
   eco: 36 held nets on macro pins beside routed ones freed
   eco_route: 41138 nets held as 1626997 obstructions, 217 nets left to route, 36 of them with old wires cleared
   eco: route 1 of the scratch copy took 572 s, 0 violations
   eco_route: 80 net_added
   eco_route: 135 net_rerouted

Slack is taken from each stage's own extraction. The worst setup path after the
round in both builds runs from ``chi_txrsp_lcrdv`` through the hold buffer that
the round put on it to ``u_chi_egress.g_channel[2].credits``. The Vt swap stage
(5_4) then takes the hold buffers on it to LVT in both builds.

================================== ==================== ====================
figure                             whole block rerouted only touched nets
================================== ==================== ====================
cells added, resized               80, 7                80, 7
unchanged cells moved              890                  0
nets touched                       1,951                181
nets routed                        41,355               217
nets whose wires changed           every net            215 (80 new)
detailed route violations          0                    0
detailed route, elapsed            25 min 27 s          8 min 6 s
route step with global route       no separate step     9 min 32 s
peak memory of the route           20.7 GB              23.3 GB
stage 5_3, elapsed                 about 32 min         12 min 47 s
setup func_ss / func_ff            17.3 / 206.1 ps      10.3 / 206.9 ps
setup shift_ss / shift_ff          263.8 / 612.8 ps     284.5 / 620.2 ps
hold func_ss / func_ff             25.6 / 2.7 ps        27.7 / 6.3 ps
hold shift_ss / shift_ff           25.6 / 2.7 ps        27.7 / 6.3 ps
after 5_4: setup, hold             22.9, 2.7 ps         21.0, 6.3 ps
after 5_4: clk skew at SS          73.8 ps              73.4 ps
================================== ==================== ====================

Two of the 217 routed nets came back with the wires they had. Each of the other
41,138 nets keeps its wires byte for byte (``5_3_eco.compare.rpt``).

What was not checked
--------------------

The router checks the scratch copy with the held wires as obstructions, not as
nets, so we also ran ``drt::check_drc`` on the spliced block. This checker
reports markers on every database that it reads back, also on
``5_2_route.odb`` (585 over the block, in four windows) and on the reference
build's stage 5_3 (89 against the input's 54 in the window from (0, 0) to
(80, 45) um), where the router counted none. On the new round's block it
reports 580. All but 6 are also on the input, and those 6 are same-net markers
on two routed nets: 5 at one spot of ``u_tx_stage.g_dat_ram\[2\].u_ram.rdata\[21\]``
on M5 and 1 on ``_02538_`` on M1. The checker finds the 5 in the routed scratch
copy as well, so the splice did not make them, and at that spot the M5 wire
runs on without a break between its two via landings. The input was checked
in windows because the checker needs about 24 GB for the whole block.

The stage was run by its script with the Makefile's environment, not by make,
since the working copy held only the routed input. ECO 1 was not run again
with the changed ``eco_route.py`` and ``eco_route.tcl``. The
retry after a route with violations did not come up in the stage. The
``blocking`` step alone, given the first try's report, picks the two nets at
``rdata_out[22]`` and ``[23]``. After the run above, clock nets were kept out
of the nets that the round frees (none of the 36 was one). A second run with
those scripts gave the same figures up to the scratch route, and was stopped
there for lack of memory beside another route.
Stages 6 and sign-off were not run. The scratch route still sweeps the whole
block in its first two iterations (2 min 37 s and 3 min 54 s) and needs
more memory than the whole reroute, because about 1.6 million held shapes
cover the block.
