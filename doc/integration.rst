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
bumps on a 40 um pitch per rail. The block's supply pins are its M9
straps, full height, six per rail, with VDD and VSS alternating every 20 um.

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

Hand-off views
--------------

The views are written from the routed and filled block by ``make handoff``
into ``build/clb/handoff/``. Timing is taken one corner at a time, each in an
OpenROAD session of its own, with parasitics extracted from the routed layout.

=================================== ==================================================
file                                content
=================================== ==================================================
``clb.gds``                         layout, as the flow streamed it
``clb.lef``                         abstract, pins in the order of the port table in
                                    the Inula-CLB interface, bus bits from 0 up, then
                                    ``VDD`` and ``VSS``
``clb.v``                           netlist without taps and fill
``clb_pg.v``                        netlist with supply pins and every instance, for LVS
``clb_ss.lib``, ``clb_ff.lib``      timing models of the functional mode
``clb_ss.spef``, ``clb_ff.spef``    extracted parasitics
``clb_func.sdc``, ``clb_shift.sdc`` constraints of each mode as the block resolves
                                    them, in ps and fF
``clock_ss.rpt``, ``clock_ff.rpt``  clock insertion delay, skew and mean arrival
``cells.rpt``                       hold-buffer and SLVT shares, utilization, outline
=================================== ==================================================

The timing models carry no input driver. The constraints drive every input
through a BUFx2, and ``write_timing_model`` would count that driver into each
arc on top of the chip's own driver, so ``set_driving_cell`` is left out while
a model is written. The fast model is written without the slow corner
loaded, because with both corners in one session it gets the slow
clock-to-output.

ASAP7 has one set of extraction rules, so both SPEF files carry the same wire
RC and differ only in name. The SDC files are written by ``write_sdc`` on the
routed block, so they need neither the project's constraint files nor the
sign-off helper that these source. Their port delays count from a named
register (``-reference_pin``) near the mean clock arrival at SS. That mean, which
the chip's clock tree must meet at the PHY adapter and the router, is given
per corner as ``clk_mean_arrival`` and ``reg_clk_mean_arrival`` in the clock
reports.

Measurements
~~~~~~~~~~~~

``make measure`` writes the reports, and ``make measure-check`` fails on any
target missed, on a missing figure, and on a clock report whose parasitics
were not extracted from the routed layout. The clock figures are late arrivals
of the rising edge in the functional mode, with the constraints' OCV derates.

=========================== ===============================================================
figure                      how it is taken
=========================== ===============================================================
insertion delay             largest arrival from the ``clk`` port at a flop clock pin, and
                            at a flop or SRAM clock pin, at SS and at FF
skew                        largest minus smallest of those arrivals. Each SRAM counts at
                            its own clock pins (``clk``, or ``wclk`` and ``rclk``)
hold-buffer share           area of the cells that hold repair inserted (``holdN``) over
                            the standard-cell area without taps, fill and macros
SLVT share                  SLVT cells over all standard cells, taps and fill left out
utilization                 standard cells and macros over the core area
=========================== ===============================================================

The same figures are given for ``reg_clk``, which clocks no SRAM. Figures
that include SRAM clock pins rest on the macros' typical-only Liberty and are
estimates. ``make measure-fails`` feeds each script a wrong input (a placed
block to the extraction, a block with one SRAM clock pin off its net, limits
below the figures, and an abstract with a pin that the port table lacks) and
passes only when each one fails or reports the miss.
