Integrator check in the shift mode (integration-3)
==================================================

The integrator check reads only the hand-off views in a fresh session and
compares every budgeted port's slack from the timing model with the block's
own, within a 10 ps band. Until now it ran in the functional mode alone. In
run integration-3 the scripts that write the port tables, the timing model
and the check took the mode as a setting, and we ran both modes on release
1.2's routed database (the one that run release-5 signed off), each corner in
a session of its own.

============ ====== ===== ======== ============ ============================= ======
mode         corner slack compared outside band largest deviation             result
============ ====== ===== ======== ============ ============================= ======
func         SS     setup 2,367    0            -0.2 ps (``scan_out[12]``)    pass
func         FF     hold  2,367    0            8.7 ps (``phy_tx_data[478]``) pass
shift        SS     setup 55       0            -0.2 ps (``reg_ack``)         fail
shift        FF     hold  55       0            7.1 ps (``scan_out[4]``)      fail
============ ====== ===== ======== ============ ============================= ======

The largest deviation is how far the worst port lies outside the band before
the tolerance. The functional tables, models and constraints came out byte
for byte as before the change.

In the shift mode, as sign-off and ``clb_shift.sdc`` define it, ``scan_en`` is
held at 1. OpenSTA then disables the arc of each clock gate that carries the
rising edge from CLK to GCLK (``report_disabled_edges`` gives ``constant
SE=1``), so only the falling edge passes the 995 gates. 7,546 of the 8,252
register clock pins get no rising edge, and 2,312 of the 2,367 budgeted ports
reach no register that one reaches. The model that ``write_timing_model``
writes from the block has no arcs for those ports either, so block and model
agree there, but nothing is compared. The check fails on them with their
count. Handed the fast shift model as the slow one, it puts 54 of the 55
compared ports outside the band.

We also timed ``scan_en`` as an input, as the implementation flow does, in a
copy of the Liberty script outside the repository. Every port but
``scan_en`` itself then stayed inside the band at SS and FF, and ``scan_en``
read 53.8 ps outside at SS, which was not traced. That form is not sign-off's
shift mode, so the repository keeps sign-off's form. ``make
integrator-check-shift`` runs the shift check and fails for the reason above.
It is not one of the own checks of ``make signoff``, and the shift views are
not handed over.

Sign-off's notes on this kit say that it times the registers behind a clock
gate whose SE is held at 1, which OpenSTA alone leaves untimed. Its ``slack``
check passes in both modes. How it does so was not examined here.
