Function checks after the last RTL changes
==========================================

The RTL gained the drain window after DOWN, and the CHI and PHY input
registers moved to the free clock. The bench gained checks for replays of
acknowledged frames, a partner reset on a quiet link, stale INIT frames after
link-up and old frames arriving after a side reset alone. The run was
``signoff run signoff/clb.toml -j 4 --only lock,design,bench,mutants,coverage``
on the commit "Coverage and the four-state reset simulation join CI".

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        16 of 16 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  mutants      2 of 2 items passed, 166 s

============================== ================= =================
figure                         before            after
============================== ================= =================
mutants caught, all modules    30 of 30          30 of 30
mutants caught, control logic  18 of 20          20 of 20
line coverage                  not in CI         670 of 670 (100%)
branch coverage                not in CI         343 of 344 (99.7%)
bench cycles, workload run     4,533             5,973
============================== ================= =================

Survivors 95 and 101 of the first record (the replay read pointer's skip on an
ack during a replay) are caught by ``test=replay`` and ``test=review``. The
workload run is longer because every link-up now waits out the drain window
and one INIT replay. The one branch not reached is the ``test_mode`` arm of
``clb_reset_sync``, which no run drives; it is reachable, so it is not
excluded. A second draw of mutants (``--seed 2``) is listed with its
survivors in the verification plan.

The four-state reset simulation (``make reset-x``) passes: every control
output is known from the release of each reset, over 862 ``clk`` samples and
10 register reads. ``make reset-x-fails`` removes the reset of ``link_state``
in a copy and fails as it should (``chi_rxreq_lcrdv`` unknown at 21.0 ns).
