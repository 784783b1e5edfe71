Inula-CLB integration notes
===========================

The bridge is placed beside the die-to-die PHY, with the PHY on its south
long edge and the mesh router's port on its north edge. It is hard, flat and
used unchanged. The abstract is 251.64 x 125.82 um, and the integrator
connects its pins, its supply straps and its two clocks, and changes nothing
inside it.

Placement and pins
------------------

Every signal pin is a 24 nm wide shape at the edge of the block, on M5 along
the north and south edges and on M4 along the west edge. The pins of each
interface are spread over a fixed span of the frozen outline. The pitch below
was read from the abstract of an earlier build (run signoff-6). The release
runs place the pins by the same script on the same outline, and sign-off's
``frozen`` check holds release 1.1's pins and outline to release 1.0's
floorplan (runs release-4 and release-5: 0 changes). Release 1.2's ECO keeps
release 1.1's ports, pins, outline and placement, which its own ``frozen``
check holds to release 1.1's routed database.

================================================ ============ ===== ============= ==================================
interface                                        edge         layer pitch         note
================================================ ============ ===== ============= ==================================
``phy_tx_*``                                     south, east  M5    0.24 um       bit 511 next to ``clk``, bit 0 at
                                                                                  the east end
``phy_rx_*``, ``phy_link_up``                    south, west  M5    0.24 um       bit 511 next to ``clk``, bit 0 at
                                                                                  the west end
``clk``                                          south        M5                  middle of the edge (x = 125.82 um),
                                                                                  from the PHY
``chi_rx*``                                      north, east  M5    0.14-0.24 um  control channels next to the
                                                                                  middle
``chi_tx*``                                      north, west  M5    0.14-0.24 um  control channels next to the
                                                                                  middle
``reg_*``, ``scan_*``, ``test_mode``, ``rst_n``  west         M4    0.48 um
================================================ ============ ===== ============= ==================================

The PHY adapter abuts the south edge and must bring its 1,027 transmit and
receive signals to the same positions, so that the wide buses meet straight
and cross neither each other nor the clock. The order of the abstract's pins follows the
port table of the Inula-CLB interface, bus bits from 0 up, then ``VDD`` and
``VSS``.

Signals use M1 to M7. The abstract blocks M1 to M9 over the whole core, pins
aside, and no chip wire may cross the block on any layer, because the block's
extraction and timing assume nothing above its own wires. The strip of 1.08 um
between the east end of the core and the edge of the abstract is the only part
left open.

Supplies
--------

The block's supply pins are its M9 straps, full height, 1.6 um wide, six per
rail. ``VSS`` stands at x = 10.28 um and ``VDD`` at x = 30.28 um, and the
straps alternate every 20 um from there, so each rail repeats on a 40 um
pitch. The chiplet's bumps must stand on that 40 um pitch per rail, each one
over a strap of its own rail, because the static IR drop was signed off with
each bump taken as points along the M9 strap under its pad. The drops of the
levels add, so the specification's 3% per rail is shared between the block and
the chip. Run release-5 put the block's own drop at 2.78% (an estimate, since
it rests on the assumed SRAM power), which leaves the chip's grid and bumps
0.22%.

Clocks and resets
-----------------

``clk`` comes from the PHY at its lane rate over 16 and enters at the middle
of the south edge, between the transmit and the receive bus. ``reg_clk`` is
any 100 MHz clock, asynchronous to ``clk``, and enters on the west edge. Both
resets are asserted asynchronously and released inside the block, and their
clocks must run while they are asserted.

=============== =================== =========================================
reset           minimum length      note
=============== =================== =========================================
``rst_n``       16 ``clk`` cycles   also resets the router's credit state for
                                    this port
``reg_rst_n``   4 ``reg_clk``       ``reg_req`` must be low during it
                cycles
=============== =================== =========================================

The mesh router's link-layer credit state for this port must be reset by
``rst_n``. Credits granted before a core reset would otherwise be counted
twice, and the router would hold more than the 15 per channel that CHI
allows. The router must send no flit and no ``lcrdv`` pulse before the third
rising edge of ``clk`` after ``rst_n`` rises (Inula-CLB interface, CHI
channels).

Port timing
-----------

The port budgets (PHY 400 ps, CHI 550 ps, register port 5 ns outside the
block) count from a register near the mean clock arrival of all registers of
the block's clock, corner by corner. The registers on port paths arrive at
nearly the same mean (1.0 ps apart at SS and 0.7 ps at FF for ``clk`` in an
earlier build, run signoff-6), so the outside registers must be clocked at the mean
arrival of the block's port registers. The chip's clock tree must therefore
deliver ``clk`` to the PHY adapter's and the router's registers, and
``reg_clk`` to the register bus, that much later than it delivers them to the
block's own clock pins.

Port clock arrival
~~~~~~~~~~~~~~~~~~

``make port-clock`` measures the arrival at every port register of the routed
block with the extracted parasitics, in one session per corner, and writes
``port_clock_ss.csv`` and ``port_clock_ff.csv`` with the mean, the earliest and
the latest arrival and the count of registers, and the block's own slack at
each port in ``port_slack_ss.csv`` and ``port_slack_ff.csv``. A port register
is a register that captures a path from an input port or launches a path to an
output port under a budget (2,369 on ``clk`` and 76 on ``reg_clk`` in run
release-5, the same set that sign-off holds to the mean). Clock gates
that port paths end at are counted apart. Arrivals are midway between the
early and the late arrival with the OCV derates, and they count from the
block's clock pin, so the BUFx2 that the constraints put in front of the pin
is taken off.

The first table below gives the arrivals. The spread is where the block's own
port registers lie, and it is already inside the block's port slack. The
second table gives how early or late the outside registers may be clocked
against the budgets' reference at each corner, when the outside logic uses its
whole budget. A register clocked late eats the setup slack of the block's
inputs and the hold slack of its outputs, and one clocked early the other two,
so each bound is the smallest of those slacks over the interface. For example,
if the router's registers get ``clk`` 10 ps after the mean at SS, a CHI input
with 20.6 ps of setup slack (``chi_rxreq_flitv`` in an earlier build, run
signoff-6) keeps 10.6 ps. The second table gives the bounds of the release.

``scripts/integration_table.py`` fills both tables from those four files and
names the run and commit. The tables below are those of run release-5, from
the hand-off views of release 1.2's ECO database.

The bounds count from the reference register that the constraints name. The
sessions that write these tables and the timing models read the SPEF before
the constraints, as sign-off and the hand-off constraints do, so that
``at_mean_arrival`` picks that register from the extracted tree: in run
release-5 it arrives at the mean of all ``clk`` registers at SS and at FF
(230.5 and 161.0 ps from the clock pin). Before release 1.1 those sessions read
the constraints first and picked a register 13.3 ps before the mean at SS in
run release-2, whose tables gave the CHI inputs a hold slack at FF as low as
-10.4 ps while sign-off's own hold passed; on that run's block the present
order gives +12.8 ps (``runs/port_hold.rst``).

.. port-clock-table-begin
.. Generated by scripts/integration_table.py from port_clock_ss.csv, port_clock_ff.csv, port_slack_ss.csv, port_slack_ff.csv. Do not edit by hand.

.. table:: Clock arrival at the port registers, from the block's clock pin, release-8, commit f43a7ec

   =========== ====== ========= ======== ======== ========= ===========
   clock       corner mean (ps) min (ps) max (ps) registers spread (ps)
   =========== ====== ========= ======== ======== ========= ===========
   ``clk``     SS     240.5     209.0    260.8    2369      51.8
   ``clk``     FF     162.1     140.7    179.3    2369      38.6
   ``reg_clk`` SS     81.9      75.7     92.5     76        16.8
   ``reg_clk`` FF     52.0      48.2     58.7     76        10.5
   =========== ====== ========= ======== ======== ========= ===========

.. table:: How early and late the outside registers may be clocked, release-8, commit f43a7ec

   ==================== =========== ====== ========== =========
   outside logic        clock       corner early (ps) late (ps)
   ==================== =========== ====== ========== =========
   PHY adapter          ``clk``     SS     82.5       99.8
   PHY adapter          ``clk``     FF     24.5       40.2
   router               ``clk``     SS     67.7       11.1
   router               ``clk``     FF     19.7       60.3
   register bus         ``reg_clk`` SS     64.0       125.2
   register bus         ``reg_clk`` FF     19.3       53.0
   scan, chains 0 to 15 ``clk``     SS     56.7       81.1
   scan, chains 0 to 15 ``clk``     FF     24.4       51.3
   scan, chain 16       ``reg_clk`` SS     85.1       134.8
   scan, chain 16       ``reg_clk`` FF     31.9       58.6
   ==================== =========== ====== ========== =========

.. port-clock-table-end

The chip must hold the arrival at each outside register inside this window, at
both corners, with its own skew and OCV counted. Where it can't, the outside
logic must use correspondingly less than its budget.

Integrator check
~~~~~~~~~~~~~~~~

``make integrator-check`` times the ports as an integrator would, in an
OpenROAD session that reads no flow script: the kit's technology and cell
LEF, ``clb.lef``, the kit's cell Liberty at one corner with ``clb_ss.lib`` or
``clb_ff.lib``, a top netlist that instantiates the block alone with every
port straight through (written from ``clb.v``), and ``clb_func_ss.sdc`` or
``clb_func_ff.sdc``. It first requires the abstract, the model and the netlist
to offer the same pins with the same directions. It then reads setup slack at
SS and hold slack at FF at every budgeted port and compares them with the
block's own slack from ``port_slack_ss.csv`` and ``port_slack_ff.csv``.
``make integrator-check-shift`` does the same in the shift mode (Shift mode,
below).

A timing model written by ``write_timing_model`` holds no OCV derate, because
OpenSTA moves the derates aside while it writes one. The top applies the
constraints' derates to the model's clock-to-output arcs, but not to its setup
and hold checks, so an input reads better at the top than in the block, by up
to the OCV share of its path. A port therefore passes when its slack at the
top lies between the block's own slack and the block's slack without derates,
widened by 10 ps. A port that is unconstrained at the top fails, and so does
any pin that one view has and another lacks.

The 10 ps cover what the model approximates whatever the pin net. It times the
clock pin with an ideal edge where the block's own timing has a BUFx2, it
interpolates its load tables between points a factor of two apart, and it uses
one slew per input for early and late paths. On release 1.0's block (run
integration-2) these approximations put ports with short pin nets up to 9.5 ps
outside the band, so the band has little room to spare.

``write_timing_model`` writes one clock-to-output table per output and edge,
and takes it from the latest path to that output at any corner. At FF the late
path runs 6 to 17 ps longer than the early one without derates, because the
kit's Liberty gives pin capacitance as a range and because some outputs are
launched by more than one register, so a model written as it comes reads hold
that much better at the top than the block has. ``reg_ack``, whose earliest
path starts at ``u_core_ready.release_n`` and whose latest one at another
register, was 11.3 ps outside the band at FF in run release-7 for this reason
(its late arrival is 15 ps after its early one at the driver). The fast model is the
hold view, so ``scripts/handoff_liberty.tcl`` moves each of its
clock-to-output tables to the earliest path: by the difference between the
early and the late arrival at the output's driver, timed as the model is,
without derates and without the port's load. Run on release-7's routed block,
this moved 1,178 arcs by up to 16.7 ps (``reg_ack``), and the FF check then
put every output within 0.8 ps of the block's own slack and every port inside
the band. The slow model keeps the late path, which is the one setup needs.

The model's constraints count each port delay from the clock pin plus the
arrival of the block's reference register at that corner, the register that
the block's constraints name. Up to release 1.0 the hand-off took another
register, the one that ``at_mean_arrival`` named when asked again after the
SPEF was read, 1.5 ps earlier at FF. With that, 18 ``phy_tx_data`` outputs
read 10.0 to 11.0 ps above the block's slack without derates; with the block's
own reference they stay inside the band (run integration-2).

The model also stands a pin net in for a lumped capacitance at the pin, and
that error grows with the wire between the pin and the block's first or last
cell. On release 1.0's block the four ``chi_txreq_flit`` outputs with 25.8 to
36.3 fF on their pin nets read up to 24.2 ps below the block's slack, and no
port under 25 fF left the band. Release 1.1 places every port register of the
north and south edges in a strip beside its pin (Inula-CLB specification,
Floorplan), holds the cell on each pin net beside its pin through every
legalization, and ``make measure`` holds every pin net to 5 fF. In run
release-5 (release 1.2) the largest pin net carries 3.264 fF (``chi_rxdat_flit[250]``), and
the check passes at SS and FF with no port outside the band; the largest
deviation from the band at FF, before the tolerance, is 8.7 ps
(``phy_tx_data[478]``). The integrator may time every port from the
functional model. ``make integrator-check-fails`` hands the check the FF model
as the SS one and passes only when the check fails at its comparison.

Shift mode
^^^^^^^^^^

``make integrator-check-shift`` writes shift views like the functional ones,
from the shift constraints with ``scan_en``, ``test_mode`` and both resets held
at 1, as sign-off and ``clb_shift.sdc`` hold them: ``clb_shift_ss.lib`` and
``clb_shift_ff.lib`` with their constraints ``clb_shift_ss.sdc`` and
``clb_shift_ff.sdc``, and the block's own shift slack in
``port_slack_shift_ss.csv`` and ``port_slack_shift_ff.csv``. The band and the
10 ps are those of the functional mode. These views are not handed over, and
the target is not part of ``make signoff``, because the check cannot compare
most ports in this mode.

The check fails in the shift mode, because OpenSTA times almost none of the
block's ports there. With ``scan_en`` held at 1 it disables the ICG arc that
carries the rising edge from CLK to GCLK (``report_disabled_edges`` gives it
as ``constant SE=1``), and only the falling edge passes the clock gates. The
gated registers then capture and launch nothing, in the block's own timing and
in the model that ``write_timing_model`` writes from it. On release 1.2's
routed database, 7,546 of the 8,252 register clock pins get no rising edge in
the shift mode, and 2,312 of the 2,367 budgeted ports reach no register that a
rising edge reaches. These are the flit and PHY data ports (shift holds
``phy_tx_data[489]`` constant), ``reg_addr``, ``reg_wdata`` and ``reg_we``, and
16 of the 17 scan inputs and outputs. The model times none of them either, so
block and model agree there, but nothing is compared. The slack tables list
these ports with no slack, and the check fails on them with their count rather
than pass over them.

The table gives ``make integrator-check`` and ``make integrator-check-shift``
on release 1.2's routed database, the one that run release-5 signed off (run
integration-3). The largest deviation is how far the
worst port lies outside the band before the tolerance, and a negative figure
means that every port lies inside it.

===== ====== ===== ======== ============ ============================= ======
mode  corner slack compared outside band largest deviation             result
===== ====== ===== ======== ============ ============================= ======
func  SS     setup 2,367    0            -0.2 ps (``scan_out[12]``)    pass
func  FF     hold  2,367    0            8.7 ps (``phy_tx_data[478]``) pass
shift SS     setup 55       0            -0.2 ps (``reg_ack``)         fail
shift FF     hold  55       0            7.1 ps (``scan_out[4]``)      fail
===== ====== ===== ======== ============ ============================= ======

The 55 ports that the block and the model both time lie inside the band at
both corners, and the fast shift model handed over as the slow one puts 54 of
them outside it. The failures are the 2,312 ports without timing, and
``make integrator-check-shift`` fails on them. Until the shift mode times the gated
registers, the shift model and ``clb_shift.sdc`` say nothing about those
ports. Of the scan ports, only ``scan_in[7]`` and ``scan_out[4]`` are timed at
the block's boundary in shift.

Test
----

Scan has 17 chains, 16 on ``clk`` and one on ``reg_clk``, shifted at 100 MHz
with ``scan_en`` and ``test_mode`` high. The SRAMs are not on the chains.

Hand-off views
--------------

The views are written from the routed and filled block by ``make handoff``
into ``build/clb/handoff/``. Timing is taken one corner at a time, each in an
OpenROAD session of its own, with parasitics extracted from the routed layout.

========================================= ==================================================
file                                      content
========================================= ==================================================
``clb.gds``                               layout, as the flow streamed it
``clb.lef``                               abstract, pins in the order of the port table in
                                          the Inula-CLB interface, bus bits from 0 up, then
                                          ``VDD`` and ``VSS``, every used layer blocked
``clb.v``                                 netlist without taps and fill
``clb_pg.v``                              netlist with supply pins and every instance, for LVS
``clb_ss.lib``, ``clb_ff.lib``            timing models of the functional mode
``clb_func_ss.sdc``, ``clb_func_ff.sdc``  functional constraints of each timing model
``clb_ss.spef``, ``clb_ff.spef``          extracted parasitics
``clb_func.sdc``, ``clb_shift.sdc``       constraints of each mode as the block resolves
                                          them, for the netlist, in ps and fF
``port_clock_ss.csv``, ``..._ff.csv``     clock arrival at the port registers
``port_clock_ss.rpt``, ``..._ff.rpt``     the same with the budgets' reference and the worst
                                          slack per port group
``port_slack_ss.csv``, ``..._ff.csv``     the block's own slack at each budgeted port, with
                                          and without derates, and each input's slew
``clock_ss.rpt``, ``clock_ff.rpt``        clock insertion delay, skew and mean arrival
``cells.rpt``                             hold-buffer and SLVT shares, utilization, outline
========================================= ==================================================

``clb_func.sdc`` and ``clb_shift.sdc`` are written by ``write_sdc`` on the
routed block, so they need neither the project's constraint files nor the
sign-off procedures that these source. Their port delays count from a named
register inside the block (``-reference_pin``), chosen near the mean clock
arrival at SS, and OpenSTA takes that register's arrival at whatever corner it
times. They serve the netlist with the SPEF files. They can't be read against
the abstract, which has no such register and no SRAM library cells.

The timing models come with constraints of their own. Each port delay there
counts from the clock pin, with the reference register's early or late arrival
at that corner added, which is how OpenSTA takes a reference pin for ``-min``
and ``-max`` delays. The clock pins take an ideal edge, as the model was
timed. ``write_timing_model`` counts an input's driving cell into every arc,
and the clock pin's into every arc of the block, so the model is written
without them. Each data input takes instead the slew that the BUFx2 gives it
in the block's own timing (from ``port_slack_ss.csv`` or ``port_slack_ff.csv``),
because the model's checks do not depend on the slew at the pin, and the
model's constraints drive every data input through a BUFx2 again. The fast
model is written without the slow corner loaded, because with both corners in
one session it gets the slow clock-to-output.

ASAP7 has one set of extraction rules, so both SPEF files carry the same wire
RC and differ only in name.

SRAM views
~~~~~~~~~~

The SRAM macros have one typical Liberty view and no model at SS or FF. Paths
that touch a macro take twice the OCV derate at both corners, and every
timing, clock and power figure that includes a macro is an estimate. The port
paths touch no macro, so the port figures above do not rest on them. What
stays open is the macros' real timing at the corners, their clock arrival
relative to the flops at SS and FF, and their power, which the IR-drop
sign-off took as 5, 3 and 2 mW per 256x128, 128x64 and 64x64 macro. A chip
that counts on the block's internal margins should repeat the block's timing
with corner views of the macros once they exist.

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
passes only when each one fails or reports the miss. ``make port-clock-fails``
does the same for the port clock measure, with the clock pin of the register
behind ``phy_tx_valid`` off its net.
