Inula-CLB integration notes
===========================

The bridge is placed beside the die-to-die PHY, with the PHY on its south
long edge and the mesh router's port on its north edge. It is hard, flat and
used unchanged.

Placement and pins
------------------

================================================ ============ ========================================
interface                                        edge         note
================================================ ============ ========================================
``phy_tx_*``                                     south, east  bit 511 next to the middle of the edge
``phy_rx_*``, ``phy_link_up``                    south, west  header and CRC bits next to the middle
``clk``                                          south        middle of the edge, from the PHY
``chi_rx*``                                      north, east
``chi_tx*``                                      north, west
``reg_*``, ``scan_*``, ``test_mode``, ``rst_n``  west
================================================ ============ ========================================

Signals use M1 to M7. The supply mesh is on M8 and M9 and takes the chiplet's
bumps on a 40 um pitch per rail.

Clocks and resets
-----------------

``clk`` comes from the PHY at its lane rate over 16. ``reg_clk`` is any
100 MHz clock, asynchronous to ``clk``. Both resets are asserted
asynchronously and released inside the block. The minimum lengths are 16
``clk`` cycles for ``rst_n`` and 4 ``reg_clk`` cycles for ``reg_rst_n``.

The mesh router's link-layer credit state for this port must be reset by
``rst_n``, and the router must send nothing in the first two ``clk`` cycles
after ``rst_n`` rises (Inula-CLB interface, CHI channels).

Port timing
-----------

The port budgets (PHY 400 ps, CHI 550 ps, register port 5 ns outside the
block) assume that the outside registers are clocked at the mean clock
arrival of the block's own port registers, corner by corner. The clock tree
of the chiplet must therefore deliver ``clk`` to the PHY adapter's and the
router's registers at that arrival. The hand-off SDC states the budgets
relative to that arrival. The figures per corner come with the routed
hand-off and are not available yet.

Test
----

Scan has 17 chains, 16 on ``clk`` and one on ``reg_clk``, shifted at 100 MHz
with ``scan_en`` and ``test_mode`` high. The SRAMs are not on the chains.
