Integrator check on release 1.0's block, taken apart (run integration-2)
=======================================================================

Release 1.0's integrator check failed at FF on 22 ports, and the integration
notes put all of them down to long pin nets. This run read release 1.0's own
block again to find out, port by port, what the model got wrong. The block is
run rebuild-1.0 (``port_strip_1.rst``): commit 8d9fe28 built again through
GDS at 8 threads, with the same 38,665 routed cells as release-1. ``make
handoff integrator-check`` of that commit gave the same verdicts as release-1:
SS PASS, FF FAIL on 22 ports.

Two causes
----------

Each failing port's pin-net wire capacitance was read from the hand-off SPEF
(``scripts/pin_nets.py``) and set beside its FF figures from
``integrator_ff.csv``. Only four of the 22 had long pin nets:

============================ ============ ======================================
ports                        pin net      top minus the nearer end of the band
============================ ============ ======================================
``chi_txreq_flit`` 66, 74,   25.8 to      20.9 to 24.2 ps below the block's
79, 102                      36.3 fF      slack
18 ``phy_tx_data`` bits,     0.17 to      10.0 to 11.0 ps above the block's
most of them 256 to 280      1.8 fF       slack without derates
============================ ============ ======================================

The 18 PHY outputs had pin nets of a few hundred nanometres. For
``phy_tx_data[256]`` the two sessions gave, at FF:

.. code-block:: text

   block  data arrival 216.72 ps (early, derated); required 171.48 ps: the clock
          at u_tx_frame.frame[281]$_DFF_P_/CLK, 161.48 ps, plus 10 ps uncertainty;
          slack 45.23 ps, 48.14 ps without derates
   top    data arrival 222.70 ps (the model's arc, 234.42 ps, derated by 0.95);
          output external delay 154.35 ps plus 10 ps; slack 58.34 ps

The model's constraints count each port delay from the clock pin plus the
arrival of the block's reference register. ``scripts/handoff_liberty.tcl``
took that register from ``at_mean_arrival`` called after the SPEF was read,
and it then named ``tx_ack_paid_seq[5]$_SDFFE_PN0P_/CLK`` (154.35 ps early,
without the clock pin's driver). The constraints themselves, resolved when
they were read, count from ``u_tx_frame.frame[281]$_DFF_P_/CLK`` (155.83 ps
in the same session). The model's hold requirement was therefore 1.5 ps
early, on top of the model's clock-to-output table, which comes from the late
path (234.42 ps, against 222.18 ps for the early path without derates) and
serves the hold check too.

``scripts/port_clock.tcl`` had the same mismatch in its report: its
"reference" was ``at_mean_arrival``'s answer after the SPEF, not the register
that the constraints count from.

Fix and result
--------------

Both scripts now read the reference register from the constraints' resolved
form (``write_sdc``) and fail unless each clock has exactly one. The same
block's views written again with the fixed ``handoff_liberty.tcl``:

.. code-block:: text

   integrator check, corner ss, setup: PASS, 2367 ports compared, 0 unconstrained, 0 outside the band by more than 10 ps
   integrator check, corner ff, hold: FAIL, 2367 ports compared, 0 unconstrained, 4 outside the band by more than 10 ps

The four left are the ``chi_txreq_flit`` outputs with 25.8 to 36.3 fF pin
nets. The PHY outputs moved to 7.5 to 12.2 ps above the block's slack
(within 9.5 ps of the band's upper end). By pin net, the largest deviation
outside the band without the tolerance:

================ ======= ============================================
pin net          ports   worst deviation, port
================ ======= ============================================
under 2 fF       1,610   9.5 ps, ``phy_tx_data[261]``
2 to 5 fF        522     8.3 ps, ``phy_tx_data[308]``
5 to 8 fF        116     8.0 ps, ``phy_tx_data[326]``
8 to 10 fF       34      5.1 ps, ``chi_txreq_flit[49]``
10 to 15 fF      28      2.9 ps, ``chi_txreq_flit[126]``
15 to 20 fF      27      3.3 ps, ``chi_rxreq_flit[52]``
20 to 25 fF      16      3.7 ps, ``chi_txreq_flit[110]``
25 to 40 fF      14      17.0 ps, ``chi_txreq_flit[102]``
================ ======= ============================================

No port under 25 fF left the band. The pin-net limit of ``make measure``,
5 fF, is a fifth of the smallest pin net that did (``scripts/pin_nets.py``).
The deviation of the model's other approximations reaches 9.5 ps on the
shortest pin nets, so the 10 ps band leaves little room, and that is written
down in the integration notes. The port strips of release 1.1 take every
pin net under 5 fF, and the release run judges both fixes together
(``release_2.rst``).
