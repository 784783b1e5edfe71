Inula-CLB verification
======================

The top-level testbench ``clb_tb`` checks the bridge at its ports only. It
was written from the Inula-CLB specification and the Inula-CLB interface
description, without reference to the RTL. It places the bridge between a
behavioural far die on the PHY side and two mesh models on the CHI side, and
every run is chosen with ``+test=NAME``. A run ends with ``BENCH PASS`` as its
last line, or with ``BENCH FAIL`` and the cycle and reason of the first
failed check.

Testbench
---------

=========================== ==================================================
file                        contents
=========================== ==================================================
``tb/clb_bench_pkg.sv``     frame fields, CRC-16, random numbers, flit
                            scoreboards, the PHY channel model and the two
                            mesh models
``tb/clb_link_pkg.sv``      the receive rules, the far-die partner and the
                            monitor of the bridge's transmitted frames
``tb/clb_tb.sv``            clocks, resets, the register-port driver, the
                            cycle loop and the runs
=========================== ==================================================

``clk`` runs at ``+period_ns`` (1.0 ns) and ``reg_clk`` at 10 ns, started 3.2,
3.3, 3.4 or 3.7 ns late (from the seed) so that its edges never meet those of
``clk``. Every model is
stepped once per cycle at the falling edge of ``clk``. It samples the
bridge's outputs there and drives the inputs that the bridge takes at the
next rising edge, so no race can arise with the bridge's own gated clocks.
The register driver works the same way on the falling edge of ``reg_clk``.
All random choices come from a xorshift generator seeded from ``+seed``, so a
run repeats exactly for a seed on RTL and on netlists.

Every run starts with both resets asserted together at a random phase and at
their minimum lengths (``rst_n`` for 16 ``clk`` cycles, ``reg_rst_n`` for 40
ns), and with a read of ``CREDIT_LIMIT`` raised in the first ``reg_clk``
cycle after the register-port reset. Outputs are not judged until ``rst_n``
has been low for 8 cycles. At time zero each run also checks its own CRC-16
against the check value of ``"123456789"`` (0x29B1) and against every frame of
``tests/cases/frames.hex`` when that file is present.

Models
~~~~~~

The far-die partner is an independent implementation of the link protocol:
the four link states, five INIT frames with the credit advertisement, 9-bit
sequence numbers and a 256-frame window, the receive rules 1 to 6,
piggybacked acks, one nak per error episode, go-back-N replay on nak and on
timeout, ``FAIL_LIMIT``, null frames at the 16-cycle spacing, far credits and
credit returns, and receive queues of its own ``CREDIT_LIMIT`` that drain at a
chosen rate. It can be reset alone, go silent, freeze its ack, or send one
frame with a chosen ack.

Each PHY direction is a channel with a latency of 2 to 5 cycles (from the
seed). A channel can drop or corrupt single frames picked by kind, sequence
number, ack number or content, corrupt and drop at random rates, hold a frame
back (and everything behind it, since the PHY keeps order), or block
everything.

The mesh source sends a flit only against a credit from ``chi_rx*_lcrdv``,
one cycle after the credit at the earliest as with a registered router, with
optional extra router stages. The mesh sink grants up to 15 credits on
``chi_tx*_lcrdv`` with a chosen rate and limit, and can hold a channel. Both
reset their credit state while ``rst_n`` is low, as the integration rule asks.

Checks made in every run
~~~~~~~~~~~~~~~~~~~~~~~~

============================================ =====================================================
check                                        detail
============================================ =====================================================
frame format                                 good CRC, kind not 0, reserved bits zero, ack valid
                                             set, ack-only frames with sequence number 0 and no
                                             slot or credit, INIT frames numbered 0 to 4 with
                                             min(31, max(0, limit - 31 i)) credits
sequence and replay                          new frames numbered in order from 0, RUN from 5,
                                             every sequenced frame carrying a flit or a credit,
                                             every replay equal to its first transmission in
                                             the kept fields, never more than 256 outstanding
null frames                                  ack-only and sequenced null frames (without a nak)
                                             at least 16 cycles after the previous frame
flit order, mesh to partner                  every flit leaves on ``phy_tx_data`` in order per
                                             network, zero-extended in the control slot, and is
                                             accepted by the partner exactly once
flit order, partner to mesh                  every flit the partner sends reaches ``chi_tx*``
                                             exactly once and in order per network
far credits                                  the partner's queue never holds more than its
                                             limit, and the bridge never returns more credits
                                             than its own limit
CHI credits                                  at most 15 ``chi_rx*_lcrdv`` credits outstanding,
                                             none while the link cannot be in RUN, no
                                             ``chi_tx*_flitv`` without a mesh credit
resets                                       no credit, flit or frame from 8 cycles into
                                             ``rst_n``; ``reg_ack`` low while ``rst_n`` is low
register port                                ``reg_ack`` rises only for a waiting request,
                                             within 60 ``reg_clk`` cycles while the core is out of
                                             reset, ``reg_rdata`` zero after a write
partner link state                           the partner never meets a fatal event unless the
                                             run causes one on purpose
============================================ =====================================================

A shadow copy of the receive rules follows the frames delivered to the
bridge from the moment it enters INIT, and the runs compare ``CRC_ERRORS`` and
``SEQ_ERRORS`` against it exactly.

Runs
----

The runs and their plusargs are those of the ``bench`` entry in
``design.json``. ``+period_ns`` is added by the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 10 16 30 34 10

   * - run
     - plusargs
     - stimulus
     - checks beyond the common ones
     - covers
   * - workload
     - ``+test=workload``
     - Link-up, then every channel at full rate both ways, then uneven mesh and partner rates and two router stages.
     - In a 2000-cycle window, exactly one frame with both slots per cycle each way, CHI outputs at one DAT and one control flit per cycle, and the control slot serving REQ, SNP and RSP in strict rotation. All counters zero at the end.
     - throughput, round robin, power activity
   * - latency
     - ``+test=latency +seed=2``
     - Single flits on a quiet RUN link, one network at a time in each direction.
     - Transmit latency 5 (limit 6), from the edge that takes the flit into the CHI input register. Receive latency 6 (limit 7), from the cycle the frame is driven on ``phy_rx_data``.
     - latency
   * - errors
     - ``+test=errors +seed=3``
     - Traffic both ways with junk on ``phy_rx_data`` between frames. A bad CRC each way, a sequence gap, the bridge's nak lost, the partner's nak lost, and a nak during a replay (the first nak held back 80 cycles).
     - ``CRC_ERRORS`` and ``SEQ_ERRORS`` against the shadow, ``REPLAYS`` and ``TIMEOUTS`` exact after each case (a nak and then a second nak during its replay count 2). Over 600 frames, so the sequence number wraps.
     - link errors
   * - replay
     - ``+test=replay +seed=4``
     - The partner freezes its ack for 650 cycles, then 1500 cycles of 1% corruption and 1% loss each way.
     - The bridge reaches exactly 256 outstanding frames and stalls, times out and replays once, and recovers. Shadow counts, two sequence wraps.
     - full replay buffer, recovery
   * - credits
     - ``+test=credits +seed=5``
     - Two settings of ``CREDIT_LIMIT`` mixing 1, 16 and 128, different on the two ends, with the mesh granting nothing at first. Then one network held at the partner and another at the mesh, and a mesh with only two credits per channel.
     - Far credits equal the partner's limit per network, and the partner fills exactly the bridge's limit. One held network leaves the others at one frame per cycle both ways. A limit written in RUN is stored. A mesh that grants its two credits per channel in the first cycles after ``rst_n`` gets every flit.
     - credits, R6, R7
   * - registers
     - ``+test=registers +seed=6``
     - Every register over the port, flits sent without a credit, errors on a live link.
     - Reset values, read and write, clamping, read-only and unmapped addresses, ``LOST_FLITS`` counting several flits in one cycle and saturating at 0xFFFF, every counter cleared by any write, and a clear that meets a count in every cycle.
     - registers, collisions
   * - idle
     - ``+test=idle +seed=7``
     - A burst, then an idle link, slow traffic, and a one-bit error in an ack-only frame each way on a quiet link.
     - Nothing at all on ``phy_tx_valid`` for 1500 cycles once the acks are paid. The link stays in RUN with ``FAIL_CAUSE`` 0 after each corrupted ack.
     - idle power, second review case 3
   * - linkloss
     - ``+test=linkloss +seed=8``
     - ``phy_link_up`` low in RUN and in INIT, ``LINK_ENABLE`` cleared in RUN, flits sent against held credits in FAILED.
     - ``FAIL_CAUSE`` 1, 1 and 2 (the first cause stays), no frame and no grant in FAILED, ``LOST_FLITS`` equal to the flits held both ways plus those sent in FAILED, and only ``rst_n`` leaves FAILED.
     - link loss, R7
   * - resets
     - ``+test=resets +seed=9``
     - Each reset alone in mid-traffic, a request held across ``rst_n``, our side restarting while the partner stays in RUN, and each reset alone and both together swept over every ``clk`` cycle of one register write.
     - ``reg_rst_n`` alone leaves the link and registers untouched and starts no access. A held request is performed once after ``rst_n``. Event 6. After every sweep point the written value is there exactly when it must be, and never the value on the bus during the reset.
     - R2, resets
   * - review
     - ``+test=review +seed=10``
     - Every receive queue full, then corrupted and replayed duplicates with slot bits set. 127 DAT flits held, M + 1 corrupted and the acks lost. The partner reset alone, silent, and sending an ack outside the window.
     - All 128 flits of each queue out intact, M and M + 1 delivered once each. ``FAIL_CAUSE`` 3 for the partner reset, 5 for a silent partner (not before three timeouts), 4 for the ack outside the window.
     - R1, R3, second review case 1
   * - linkup
     - ``+test=linkup +seed=11``
     - The bridge enabled first, the partner first, and the ack of either side's INIT frame 4 lost.
     - INIT frames repeated past ``FAIL_LIMIT`` timeouts without FAILED, RUN in every order, far credits equal to the partner's limit of 16 beside our 128.
     - second review cases 2 and 4
   * - oneway
     - ``+test=oneway +seed=12``
     - One-way traffic in each direction, then one control network beside DAT in each direction.
     - Exactly one frame with both slots per cycle in the loaded direction, with the credits coming back in null frames.
     - R5, R6

The figures printed for sign-off are ``tx_frames_per_cycle``,
``rx_frames_per_cycle``, ``workload_start_ns`` and ``workload_end_ns`` (the
steady window, which power analysis can use), ``tx_latency_cycles`` and
``rx_latency_cycles`` (latency run only), ``idle_start_ns`` and
``idle_end_ns`` (the idle window), and ``cycles`` in every run.

Readings of the specification
-----------------------------

Where the documents leave a choice, the testbench takes the reading below.

* One frame can hold two fatal events, for example an INIT frame in RUN whose
  ack names a frame outside the window. The ack fields reach the transmitter
  at receive edge 4, and the window check follows there, so the receive-side
  event (3 or 6) is taken as the first one.
* A replay started by a timeout counts in both ``TIMEOUTS`` and ``REPLAYS``.
  A nak that names the last frame sent replays nothing, and the runs avoid
  depending on whether it counts.
* Undefined register bits are not checked. ``CTRL`` is checked in bit 0,
  ``STATUS`` in bits 3 to 0 and ``REPLAY_CTRL`` in bits 19 to 0.
* A nak dropped by the PHY together with the sequenced frame that carried it
  leaves a gap at the partner, which then naks and causes one more replay.
* The one-frame-per-cycle checks use a router that uses a credit in the cycle
  after it arrives, which is the fastest the CHI rules allow.

What is not checked
-------------------

* Saturation of ``CRC_ERRORS``, ``SEQ_ERRORS``, ``REPLAYS`` and ``TIMEOUTS``,
  which needs 65,535 link errors. ``LOST_FLITS`` is driven into saturation.
* A nak and a replay timeout in the same cycle, which cannot be placed from
  the ports.
* ``STATUS`` bit 3 (replay running) while it is set.
* That a register write with a counter event in the same cycle wins, beyond
  bounds: the cycle of the write is not visible at the ports, so the run
  checks only that the count after the clear lies between the events after
  the acknowledge and those after the request.
* A ``CREDIT_LIMIT`` written in INIT or RUN being used at the next INIT,
  because only ``rst_n`` leads to a next INIT and it restores the reset value.
* Scan, which has its own shift simulation.
