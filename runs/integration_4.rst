Integration 4: the fast model as a hold view
============================================

In run release-7 the integrator check put ``reg_ack`` 11.3 ps outside its
band at FF: the block's hold slack there is 64.0 ps (68.0 ps without
derates), and the top read 79.3 ps from the FF model.

Cause
-----

Run integration-4 timed ``reg_ack`` at FF in the block (release-7's final
database and its FF SPEF, functional constraints) and at the top (the
integrator check's session on the hand-off views), with full path reports.

* In the block the shortest path starts at ``u_core_ready.release_n``, runs
  through an OAI21 and an AND2 to the port's BUFx2 and arrives at 132.75 ps
  (falling), with the port's driving cell in front of the clock.
* At the top the model's arc arrives at 137.59 ps (rising) with the clock
  pin taken as an ideal edge: the model's FF table gives 144.8 ps at the
  port's 5.09 fF, and the constraints' early derate of 0.95 takes it to
  137.6 ps. That table holds the late path.
* OpenSTA's model maker (``write_timing_model``) keeps one clock-to-output
  table per output and edge, and fills it from the late side of the paths to
  that output at any corner. Timed without derates and without the port's
  load, as the model is made, the late arrival at ``reg_ack``'s driver comes
  15.1 ps (rising) and 17.1 ps (falling) after the early one: another
  register than ``release_n`` launches it later. Ports launched by one
  register differ by 6.5 to 14.5 ps, from the kit's pin capacitance ranges and
  the clock path (``reg_rdata[0]`` 6.5 ps, ``scan_out[3]`` 10.6 ps,
  ``chi_txdat_flit[0]`` 11.4 ps, ``phy_tx_data[478]`` 14.5 ps).

So the FF model, which the integrator uses for hold, read every output's
hold better than the block by that much, and the band's 10 ps tolerance had
been absorbing it (the 8.7 ps of release 1.2 was the same effect).

Fix
---

``scripts/handoff_liberty.tcl`` now moves each clock-to-output table of the
FF model to the earliest path: after the model is written, it times the block
again without derates and with no load on the outputs, takes the difference
between the early and the late arrival at each output's driver, rising and
falling, and adds it to every value of that output's ``cell_rise`` and
``cell_fall`` tables. The output slew tables stay as written. The SS model,
which serves setup, keeps the late path. The script fails if an output has a
clock-to-output arc but no early arrival, or more than one such arc.

Result on release-7's views (run integration-4)
------------------------------------------------

The FF model written again from release-7's final database with the new
script, checked by ``scripts/integrator_check.tcl`` against release-7's own
``port_slack_ff.csv``:

.. code-block:: text

   hold view: 1178 clock-to-output arcs moved to the early path, by up to 16.7 ps (reg_ack)
   integrator check, mode func, corner ff, hold: PASS, 2367 ports compared, 0 unconstrained, 0 outside the band by more than 10 ps, largest deviation 0.8 ps (chi_txdat_flit[182])

Every output group now reads within 0.8 ps of the block's own hold slack
(``reg_ack`` 64.0 ps in the block, 63.9 ps at the top). The inputs are as
before, 7 to 18 ps above the block's slack, inside the band, since the model
holds no derate on its checks. The SS check was not run again for this
record, since the SS model is written as before.
