Integrator check on the development copy
=========================================

We timed the block's ports from the hand-off views alone, as a chip
integrator would, and compared them with the block's own port slack. The
block is the development copy of the routed database of run signoff-6 (commit
016e121, the SRAM clock feed trial, an earlier build), with its extracted SPEF
files. The views and the port clock files were written again from that
database by the hand-off scripts of this change, through ``make handoff``,
``make port-clock`` and ``make integrator-check`` in a build folder of their
own, at 2 threads a session.

The integrator session read the kit's technology and cell LEF, ``clb.lef``,
the kit's cell Liberty and ``clb_ss.lib`` or ``clb_ff.lib``, a top netlist
with the block alone and every port straight through, and the constraints of
the model. It sourced no flow script. The block's own figures came from
``port_slack_ss.csv`` and ``port_slack_ff.csv``, which ``scripts/port_clock.tcl``
takes from the routed block with the project's constraints and the SPEF.

Causes and fixes
----------------

The hand-off views that came with the development copy were older than its
database and SPEF (written at 00:5x against 06:0x), and the first comparison
with them was off by up to 150 ps in both directions. Everything below uses
views written again from the same database.

The hand-off SDC can't be read against the abstract. Its port delays count
from a register inside the block, and it names the SRAM library cells:

.. code-block:: text

   [WARNING STA-0363] pin 'u_tx_stage.g_ctl_queue[0].entry[5][88]$_DFF_P_/CLK' not found.
   [ERROR STA-0130] pin  not found.
   Error: clb_func.sdc, 16 STA-0130

With the reference register struck out, the port delays count from the clock
edge at the pin, and the outside registers lose the block's 282 ps of clock
arrival at SS: ``phy_rx_data[0]`` read 615.9 ps of setup slack and -141.1 ps
of hold slack at the top, against 278.3 ps and 93.5 ps in the block. ``scripts/handoff_liberty.tcl`` now writes
``clb_func_ss.sdc`` and ``clb_func_ff.sdc`` beside each model, with every port
delay moved to the clock pin and the reference register's early or late
arrival at that corner added, the SRAM derates and ``current_design`` left out,
and the data inputs' drivers kept. ``clb_func.sdc`` stays for the netlist.

The model was already written from an SDC without ``set_driving_cell`` and
with one corner loaded, as the tool's behaviour asks. Without a driver, though,
``write_timing_model`` times each input with an ideal edge, and its setup and
hold checks do not depend on the slew at the pin. A BUFx2 into a long pin net
(``chi_rxreq_flit[78]`` carries 15.8 fF of wire) gives 136 ps of slew, and the
hold buffer behind that pin is slow to follow it. The model's rising setup
check on that pin was -32.7 ps with an ideal edge and is 16.2 ps with the
block's slew. The script now takes each input's slew from the block's own
timing (``port_slack_<corner>.csv``) with ``set_input_transition``.

The abstract blocked only the block's own shapes on M5 to M7 and M9, which
left room for chip wires over the block. ``scripts/handoff_views.tcl`` now
writes it with ``-bloat_occupied_layers``, and every layer is blocked over the
core.

What stays is the model itself. It holds no OCV derate, its clock-to-output
table comes from the late path, and it stands a pin net in for a lumped
capacitance. The check therefore takes a port as passing between the block's
slack and its slack without derates, widened by 10 ps (Inula-CLB integration
notes, Integrator check).

Results
-------

Setup at SS and hold at FF, top minus block in ps, over each group's ports:

==================== ======================== ======================== ===========================
port group           before: delays moved,    after: input slews       after: FF hold
                     no input slew (SS)       (SS)
==================== ======================== ======================== ===========================
``phy_rx_data``      +32.5 to +60.4           +23.0 to +33.9           +26.5 to +37.8 (11 outside)
``phy_tx_data``      -2.8 to -1.0             -2.8 to -1.0             -4.4 to +1.8
``chi_rxreq_flit``   +30.2 to +65.7           +15.5 to +32.4           +25.9 to +40.4 (7 outside)
``chi_rxdat_flit``   +31.3 to +40.9           +26.3 to +34.6           +26.0 to +29.9
``chi_txreq_flit``   -1.2 to +19.8            -1.2 to +19.8            -27.0 to 0.0 (26 outside)
``reg_ack``          -3.5                     -3.5                     +11.5
==================== ======================== ======================== ===========================

.. code-block:: text

   integrator check, corner ss, setup: PASS, 2367 ports compared, 0 unconstrained, 0 outside the band by more than 10 ps
   integrator check, corner ff, hold: FAIL, 2367 ports compared, 0 unconstrained, 48 outside the band by more than 10 ps

The 48 ports that fail at FF all have 9.7 to 37 fF on their pin net, and at
least 36 ps of hold slack in the block. The worst are ``chi_txreq_flit[81]``
(block 158.8 ps, top 131.8 ps, 33.6 fF) and ``chi_rxreq_flit[78]`` (block
84.0 ps, without derates 109.2 ps, top 124.4 ps, 16.6 fF). They stay a listed
miss of ``make integrator-check``. The views were not changed to hide them.

Port clock arrival, from the block's clock pin:

.. code-block:: text

   clk,ss,281.9,247.6,302.1,2365
   reg_clk,ss,94.8,87.3,99.7,76
   clk,ff,182.1,156.8,197.4,2365
   reg_clk,ff,55.7,50.7,59.2,76

The mean over every ``clk`` register is 280.9 ps at SS and 181.4 ps at FF,
1.0 and 0.7 ps from the port registers' mean. The counts match those that
sign-off gave for run signoff-6 (2,365 and 76 port registers).

Both bad inputs failed as they should. ``make port-clock-fails`` took the
clock pin of ``phy_tx_valid$_SDFF_PN0_`` off its net:

.. code-block:: text

   Error: port_clock.tcl, 153 port phy_tx_valid reaches no clocked register, and no mode setting holds it

``make integrator-check-fails`` handed the check ``clb_ff.lib`` as the SS
model:

.. code-block:: text

   integrator check, corner ss, setup: FAIL, 2367 ports compared, 0 unconstrained, 2097 outside the band by more than 10 ps

The additions took about 2 minutes on top of ``make handoff``: 30 s per
corner for the port clock, a few seconds for the model constraints, 7 s per
corner for the check, and 25 s for both bad inputs.

Not checked
-----------

The figures are from an earlier database and are not the release's. The
10 ps tolerance was set from this copy's ports with short pin nets, and a
release with other pin nets may need the same look again. The shift mode has
no timing model and was not compared. The pin order of ``clb.lef`` is checked
against the interface's port table when the abstract is written, not again by
the integrator check. Nothing here times the PHY adapter or the router, or
their clock tree, and the SRAMs are timed from their typical view only.
