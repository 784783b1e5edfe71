Clock tree: bounded leaves, cluster buffers and balance on global routes
========================================================================

signoff-2 measured an insertion delay of 423.4 ps and a skew of 140.8 ps at SS
on the routed block (limits 350 and 80 ps), with 130 flop clock pins over the
60 ps slew limit at TT. These trials found the causes on the signoff-2
database and then tried fixes from the placed block onwards, judged at global
route. Figures are late arrivals at the 8,151 flop clock pins of ``clk`` at SS
with global-route parasitics, from a script that walks each pin's clock path
back to the port. The script put the signoff-2 block at 452.1 ps and 151.3 ps
at global route, against 423.4 ps and 140.8 ps after routing and extraction,
so global route reads about 20 to 30 ps late and about 10 ps wide.

Causes
------

Three kinds of path made the late tail.

Leaves spread over a wide box. A leaf buffer of the ungated registers drove 16
flops of four units over 34 by 65 um. Nets that drive flops are routed on the
lowest signal layers, and this one took 75 ps of wire and 220 ps of slew at
TT. Three such leaves gave the worst pins of the block, and about eight more
gave the rest of the slew misses.

.. code-block:: text

   423.4 u_tx_stage.dat_write_ptr[3]/CLK  clkleaf_clk_ungated_40 (BUFx6f)=348
         <- clkbuf_4_9__f_clk_ungated (BUFx12f)=264 <- ... <- clkbuf_port_clk=31

Last-level nets of the tree builder. The tree builder clusters the sinks of
its largest tree only. Below the others its H-tree stopped at 15 sinks per
region, and a last-level buffer drove up to 20 leaf clock gates spread over 40
to 60 um, 238 um of wire on M4 to M6 with 236 ps of slew at the gates' clock
pins. Those leaves came 60 to 140 ps after the rest of their tree.

Balance between the trees. The roots were balanced on the mean arrival under
the placement estimate, which takes every clock wire on M5. At global route
the receive and queue trees came out 25 ps apart from the others, and the
repair had buffered the long net from the port buffer to the roots.

Trials
------

The trials ran at 4 threads on working copies of the flow scripts, each from
the globally placed block then in the working build folder. Trial 5 is what commit
c079217 holds.

========== ================================================================ ======== ======== ===========
trial      change                                                           max ps   skew ps  pins over
                                                                                                360 ps
========== ================================================================ ======== ======== ===========
signoff-2  (as routed, read at global route)                                452.1    151.3    649
1          leaves within 20 um half perimeter, tree builder clustering      405.6    115.3    826
           8 sinks within 20 um
2          as 1, with cluster buffers of 8 leaf cells within 20 um below    379.5    101.3    648
           every tree net and the H-tree built over them
3          as 1, with a tree of our own: levels of 8, 6, 6 and 6 cells      368.8    99.4     204
           within 20, 60, 150 and 400 um, no H-tree
4          as 3, balanced again at global route                             371.4    98.0     315
5          as 2, balanced on the middle of each tree's spread (2nd to       376.3    77.8     602
           98th percentile) with propagated clocks, and again on a global
           route after the repair
========== ================================================================ ======== ======== ===========

Trial 1 halved the worst leaves but left the H-tree's long last-level nets.
Trial 2 shortened them below every tree. Our own tree (trials 3 and 4) had
the lowest tail, but its upper levels reach 75 um from a buffer to its
children, and a tree's own spread grew to 98 ps (the ungated registers, which
lie all over the block). It was dropped for trial 5, which kept the H-tree's
even wire lengths at the top and gave the smallest skew.

The balance in trial 5 also fixed two faults of the first version. The
clocks were not propagated when the roots were balanced in the clock-tree
stage, so the arrivals read there were not those of the tree, and one buffer
ahead of a root delays it by 25 to 35 ps at global route, not by the 20 ps
the first version assumed. The balance is now done again on a global route at
the end of the repair. In trial 5 the four trees' centres then lay within
15 ps of each other (336 to 351 ps), against 24 ps between the tree medians of
trial 2. A rerun of that step with each chain's delay measured, which is the
committed version, gave 323 to 342 ps. One buffer is the step, so a tree can
stay up to about 15 ps off.

Trial 5 went into the flow. Its leaves number about 1,100 (against 520), with
268 cluster buffers in the trial and 258 in the final run. Setup was met at global route in every trial (worst
+0.2 to +6.6 ps) and hold within the margin.

Routed and extracted
--------------------

The whole flow with trial 5 (run signoff-4) gave these figures from
``make measure`` at SS. Global route had read 378.8 ps and 73.4 ps on this
block.

=================================== ============ ============ ========
figure                              signoff-2    signoff-4    limit
=================================== ============ ============ ========
insertion delay, flops              423.4 ps     345.7 ps     350 ps
skew, flops (FF)                    140.8 ps     69.1 ps      80 ps
                                    (126.0 ps)   (55.4 ps)
insertion delay with SRAM pins      423.4 ps     362.6 ps     350 ps
(estimate)
skew with SRAM pins (estimate)      140.8 ps     86.1 ps      80 ps
clock slew at TT, worst             220.5 ps     31.4 ps      60 ps
port registers off the mean, SS     65.6 ps      32.8 ps      50 ps
=================================== ============ ============ ========

The flops now meet both limits, and sign-off's clock slew and port skew
pass. With the SRAM clock pins counted the block still misses by 12.6 ps and
6.1 ps. Each SRAM clock buffer hangs one cell below a cluster buffer, like a
leaf clock gate, but it drives two macro clock pins and comes 40 to 48 ps
after that net, against 36 to 40 ps for a leaf gate. The latest,
``u_rx_queue.g_dat[4]`` at 362.6 ps, also sits under a late cluster. 

SRAM clock feed (signoff-6)
---------------------------

The ECO round was then given a step that feeds each SRAM clock buffer whose
macro came within 10 ps of the latest flop from the net ahead of its cluster
buffer (commit 016e121). It moved 8 of the 19 buffers, and ``make measure``
met every clock figure with the SRAM pins counted:

=================================== ============ ============ ========
figure                              signoff-4    signoff-6    limit
=================================== ============ ============ ========
insertion delay with SRAM pins, SS  362.6 ps     343.0 ps     350 ps
skew with SRAM pins, SS (FF)        86.1 ps      66.7 ps      80 ps
                                    (67.5 ps)    (55.6 ps)
=================================== ============ ============ ========

But the round reroutes the whole block, and after it sign-off's ``slack``
check failed hold at FF in both modes by 0.7 ps on 3 endpoints (from
``in_ctl_flit[303]`` through one inverter to ``g_ctl_queue[2]`` entries of
the transmit stage). The flow's own extraction read -0.6 ps there. A swap of
the 4 drivers within 3 ps of hold to their LVT flavours, tried on that
database, made the flow read -4.2 ps at another endpoint, which was not
explained. Both changes were taken out again, so the committed flow builds
the block of signoff-5. A hold margin for the round's reroute, or a second
hold pass on the extracted block, is the next step.

Not tried either: double-width wires on the upper tree nets, which the
global-route estimate would not show, and a finer delay step than one BUFx4f
at the roots.
