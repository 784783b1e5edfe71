Function checks with an exact LOST_FLITS (function-3)
=====================================================

The RTL now counts the flits in the pick, packer and frame registers when the
link fails, so ``LOST_FLITS`` follows exactly from the flits seen at the
ports (Inula-CLB interface, registers). The bench dropped its tolerance of
four flits and checks the count exactly after every link failure. It also
gained a check on the first frames after ``rst_n``, a check that every nak
names the frame accepted last before its error, a nak from the partner with a
corrupted frame right behind it, and a link loss during a replay in traffic
both ways. The RTL was that of commit c48de61, unchanged in the working tree,
and the testbench was the working tree with these changes.

These were run, each with its own output folder:

.. code-block:: text

   signoff run signoff/clb.toml --only lock,design,bench -j 4
   signoff run signoff/clb.toml --only gatesim -j 4
   signoff run signoff/clb.toml --only coverage -j 4
   signoff run signoff/clb.toml -j 4 --only mutants
   signoff run signoff/clb.toml -j 4 --only mutants --seed 2

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        16 of 16 items passed, 53 s
   FAIL  gatesim      22 of 24 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 53 s
   PASS  mutants      2 of 2 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 140 s      (--seed 2)

Every run that fails the link now prints its count beside the two parts it
is made of. From the linkloss and review runs:

.. code-block:: text

   LINK_ENABLE cleared in RUN: LOST_FLITS 284, 90 flits from the mesh never sent, 194 received never delivered
   phy_link_up falls 0.843 of a period after edge 9526
   link loss in traffic: LOST_FLITS 57, 57 flits from the mesh never sent, 0 received never delivered
   phy_link_up falls 0.874 of a period after edge 11193
   link loss during a replay: LOST_FLITS 270, 62 flits from the mesh never sent, 208 received never delivered
   partner reset alone: LOST_FLITS 57, 57 flits from the mesh never sent, 0 received never delivered
   silent partner: LOST_FLITS 101, 101 flits from the mesh never sent, 0 received never delivered
   out-of-window ack: LOST_FLITS 57, 57 flits from the mesh never sent, 0 received never delivered

The "before" column is the committed bench run on the same RTL with the same
commands. The figures of function-2 came from older RTL, which had seven
fewer lines and two fewer branches.

========================================= ================= =================
figure                                    before            after
========================================= ================= =================
line coverage                             677 of 677        677 of 677
branch coverage                           345 of 346        345 of 346
mutants caught, all modules               30 of 30          30 of 30
mutants caught, control logic             20 of 20          20 of 20
mutants caught, all modules, seed 2       27 of 30          27 of 30
mutants caught, control logic, seed 2     16 of 20          19 of 20
bench cycles, twelve runs together        167,835           170,976
bench wall time, twelve runs together     4.0 s             2.8 s
========================================= ================= =================

The wall time is the sum of the simulator's own figures, which vary with the
load on the machine, and stays well inside the 40 s that sign-off allows.

In the second draw the lost reset of ``rx_ack_owed`` (100) is caught by the
check on the first frames after ``rst_n``, and the two changes to
``rx_nak_owed`` (93, 95) by the new nak case of the idle run. The flits packed
outside RUN (94) survived in function-2, but on this RTL they are counted
twice and caught by the linkloss run with either bench. Hand-made copies of
the RTL also showed that the exact check fails without the count of the pick
register, without the counts of the packer and frame registers (the RTL
before c48de61: 282 against 284 and 53 against 57), and when a replayed frame
in the frame register is counted (272 against 270, only in the loss during a
replay). A copy without the reset of ``since_last`` passed every run, as the
verification plan argues. The linkloss, review and idle runs also passed with
seeds 13 to 40, and the other runs with seeds 13 to 22.

The four survivors of the second draw are ``tx_clock_en`` stuck at 1, bit 13
of the ``REPLAYS`` saturation compare, the lost reset of ``since_last`` and
the request fields taken again in ``clb_reg_port``. The verification plan
gives the reason for each. A probe of the transmit gate's enable was tried in
a copy of the bench, and the design check refused it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 10 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/clb_tb.sv:131 dut.u_gate_tx

What failed or went unchecked
-----------------------------

Gatesim fails on the final netlist in the linkloss and review runs, from all
four starts, and passes all twelve runs on the synthesized netlist:

.. code-block:: text

   fail final/test=linkloss,seed=8: ... LINK_ENABLE cleared in RUN: LOST_FLITS 282, expected 284
   fail final/test=review,seed=10: ... partner reset alone: LOST_FLITS 53, expected 57

The final database was built before c48de61, and its netlist has no count of
the packer and frame registers. The same figures come from the RTL before
that commit, so this is the old design failing the new check. It stands as a
failure until the block is rebuilt from the current RTL.

Not checked: that the count is complete two ``clk`` cycles after the link
enters FAILED, since a register read takes about 80 cycles, and whether a
frame sampled at the PHY receive port on the edge that enters FAILED is still
judged, which the documents leave open and the runs avoid.
