Inula-CLB verification
======================

The top-level testbench ``clb_tb`` checks the bridge at its ports only. It
was written from the Inula-CLB specification and the Inula-CLB interface
description, without reference to the RTL. It places the bridge between a
behavioural far die on the PHY side and two mesh models on the CHI side, and
every run is chosen with ``+test=NAME``. A run ends with ``BENCH PASS`` as its
last line, or with ``BENCH FAIL`` and the cycle and reason of the first
failed check.

This document describes the bench of release 1.2, which the sources now hold
as they stand. Release 1.2 is release 1.1 with ECO 1, in which ``SEQ_ERRORS``
counts a gap frame only when it opens an error episode. Release 1.2 itself
was built from a patch applied to a copy of the release 1.1 files; the RTL,
reference model and bench in this repository now carry that change directly,
and ``signoff/clb.toml`` runs them.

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
acknowledged frames                          no sequenced frame replayed 12 cycles or more after
                                             an ack covering it was driven on ``phy_rx_data``;
                                             a replay that starts, restarts or skips ahead
                                             begins at the oldest unacknowledged frame
null frames                                  ack-only and sequenced null frames (without a nak)
                                             at least 16 cycles after the previous frame
first frames after ``rst_n``                 the first frame is INIT frame 0, and for 48 cycles
                                             after it only INIT frames leave, acking 511 and
                                             without a nak
naks                                         every nak names the frame accepted last before an
                                             error that began an error episode in the shadow
                                             within the 40 cycles before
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
CHI flit outputs                             ``chi_tx*_flit`` unchanged while its ``flitv`` is
                                             low, outside ``rst_n``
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
``SEQ_ERRORS`` against it exactly. Wherever they do, the bridge must also
have sent no more naks than the shadow counted error episodes, and the nak
check of the table above applies. The shadow counts a gap frame in
``SEQ_ERRORS`` only when it opens an error episode, as release 1.2 does, and
also keeps the number of every frame dropped for a gap, so that a run can
show that gap frames followed an error. The shadow
does not model the window after DOWN, in which the bridge ignores every
received frame for ``REPLAY_TIMEOUT`` cycles. Link-up can therefore cost the bridge an INIT replay, and a sequence
gap when the window ends in the middle of the partner's INIT replay. Every
link-up clears ``CRC_ERRORS``, ``SEQ_ERRORS``, ``REPLAYS`` and ``TIMEOUTS``,
and the shadow's counts, once the link is in RUN, and the runs count from
there.

Lost flits
~~~~~~~~~~

Every run in which the link fails reads ``LOST_FLITS`` once the mesh has
stopped sending, and compares it exactly, with no tolerance, against the
rule of the interface description. The expected count is the number of flits
that the mesh sent and that never left in a new frame on ``phy_tx_data``
(the mesh-to-partner board, which holds flits sent against held credits in
FAILED too), plus the flits of sequenced frames that the shadow accepted and
that never reached ``chi_tx*``. The counter and both boards start at zero
with ``rst_n``. A run fails the check when the shadow did not judge every
frame since the link came up, since the received part would then be unknown.

The ports do not show the edge on which the link enters FAILED after a
register write or an event found inside the bridge, so a run cannot tell
which of the frames sampled around it are still judged (Inula-CLB interface,
Registers). So the runs keep every frame with a flit away from the PHY
receive port around that edge. The PHY holds back all frames to the bridge
before ``LINK_ENABLE`` is cleared, and before ``phy_link_up`` falls in
traffic both ways. The partner stops sending flits a few cycles before its
out-of-window ack, and after a partner reset or with a silent partner no
frame with a flit follows anyway.

Runs
----

The runs and their plusargs are those of the ``bench`` entry in
``design.json``. ``+period_ns`` is added by the sign-off command. Sign-off
allows twelve runs, so the errors run goes on with the episode cases of
``+test=episodes``, which can also be run alone.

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
     - Traffic both ways with junk on ``phy_rx_data`` between frames. A bad CRC each way, a sequence gap, the bridge's nak lost, the partner's nak lost, and a nak during a replay (the first nak held back 80 cycles). Then the episode cases below on the same link.
     - ``CRC_ERRORS`` and ``SEQ_ERRORS`` against the shadow, ``REPLAYS`` and ``TIMEOUTS`` exact after each case (a nak and then a second nak during its replay count 2). Over 600 frames, so the sequence number wraps.
     - link errors
   * - episodes
     - part of ``+test=errors +seed=3``
     - At PHY latencies of 2, 3, 4 and 5 cycles, in traffic both ways, one frame lost, one frame with a bad CRC, and three frames lost in a row. A loss with traffic from the partner only. Two episodes back to back. A lost frame whose first replay is lost too. A lost frame whose nak is lost, with ``SEQ_ERRORS`` cleared inside the episode, then again with ``reg_rst_n`` inside it, and again with ``rst_n``. Last, a ``SEQ_ERRORS`` clear with the loss moved cycle by cycle from 20 cycles before the request rises to 19 after.
     - Every error opens one episode, gap frames follow it, and the bridge sends exactly one nak for it. ``SEQ_ERRORS`` adds exactly 1 for each loss or burst and 0 for the bad CRC, which adds 1 to ``CRC_ERRORS``. The two episodes add 2. The lost replay adds nothing and sends no second nak, and one partner timeout ends the episode. With the nak lost, the episode is still open after the clear and after ``reg_rst_n``, and its later gap frames add nothing, so ``SEQ_ERRORS`` reads 0 after the clear and 1 in the first ``reg_clk`` cycle after the reset and at the end. A read raised in the first cycle after ``rst_n`` gives 0, and a loss after the next link-up adds 1. In the sweep, a gap driven 8 cycles or more before the request ends at 0, one after the acknowledge at 1, none above 1, and every gap counted comes later than every gap cleared, with no cycle between them.
     - receive rule 4 from release 1.2, counter clear and resets in an episode
   * - replay
     - ``+test=replay +seed=4``
     - The partner freezes its ack for 650 cycles. Then it freezes its ack again, takes about 120 frames (up to M) and loses the rest, and sends its ack of M once our timeout replay has resent 20 frames. Then the partner falls silent for 90 cycles, with our ``REPLAY_TIMEOUT`` at 64, while new frames are still being picked. Then 1500 cycles of 1% corruption and 1% loss each way.
     - The bridge reaches exactly 256 outstanding frames and stalls, times out and replays once, and recovers. The ack of M cuts the replay short, and at most 60 frames are resent beyond those after M. Everything after M reaches the partner, and ``REPLAYS`` and ``TIMEOUTS`` are 1. The timeout in traffic starts a replay. Shadow counts, two sequence wraps.
     - full replay buffer, recovery, O4
   * - credits
     - ``+test=credits +seed=5``
     - Two settings of ``CREDIT_LIMIT`` mixing 1, 16 and 128, different on the two ends, with the mesh granting nothing at first. Then a mesh that sends nothing, one network held at the partner and another at the mesh, and a mesh with only two credits per channel.
     - Far credits equal the partner's limit per network, and the partner fills exactly the bridge's limit. The idle mesh holds 15 DAT credits and the same number, 6 to 12 (``CTL_DEPTH``), of each control channel. One held network leaves the others at one frame per cycle both ways. A limit written in RUN is stored. A mesh that grants its two credits per channel in the first cycles after ``rst_n`` gets every flit.
     - credits, R6, R7
   * - registers
     - ``+test=registers +seed=6``
     - Every register over the port, flits sent without a credit, errors on a live link.
     - Reset values, read and write, clamping, read-only and unmapped addresses, ``LOST_FLITS`` counting several flits in one cycle and saturating at 0xFFFF, every counter cleared by any write, and a clear that meets a count in every cycle.
     - registers, collisions
   * - idle
     - ``+test=idle +seed=7``
     - A burst, then an idle link, slow traffic, and a one-bit error in an ack-only frame each way on a quiet link. Then a nak from the partner followed, 1, 2 or 3 frames later, by a corrupted frame, once alone and once with the expected frame right behind it.
     - Nothing at all on ``phy_tx_valid`` for 1500 cycles once the acks are paid. Exactly one nak, within 30 cycles, for the corrupted ack-only frame. The link stays in RUN with ``FAIL_CAUSE`` 0 after each corrupted ack. Behind the partner's nak, exactly one nak within 40 cycles for the corrupted frame alone, and at most one, naming the frame before the error, when the expected frame follows it.
     - idle power, second review case 3, owed nak while the transmitter waits
   * - linkloss
     - ``+test=linkloss +seed=8``
     - ``phy_link_up`` low in RUN and in INIT, ``LINK_ENABLE`` cleared in RUN in traffic both ways, flits sent against held credits in FAILED. Then ``phy_link_up`` low at a random phase in full traffic from the mesh. Last, ``phy_link_up`` low at a random phase 0 to 3 cycles into a replay, in traffic both ways, with a slow mesh sink that leaves the receive queues well filled.
     - ``FAIL_CAUSE`` 1, 1 and 2 (the first cause stays), no frame and no grant in FAILED, ``LOST_FLITS`` equal to the flits held both ways plus those sent in FAILED, 0 after the loss in INIT, and only ``rst_n`` leaves FAILED. After each loss in traffic ``LOST_FLITS`` is exact (see Lost flits). In the replay, the last frame before FAILED is a replay and at least 100 received flits are held.
     - link loss, R7, exact ``LOST_FLITS``
   * - resets
     - ``+test=resets +seed=9``
     - Each reset alone in mid-traffic, a request held across ``rst_n``, our side restarting while the partner stays in RUN and replays its old sequenced frames, and each reset alone and both together swept over every ``clk`` cycle of one register write. Last, our side reset alone while the partner, still in INIT because the ack of its INIT frame 4 was lost, replays INIT frames that ack our old INIT frame 4, with one of them corrupted.
     - ``reg_rst_n`` alone leaves the link and registers untouched and starts no access. A held request is performed once after ``rst_n``. After each restart, until 16 cycles short of ``REPLAY_TIMEOUT`` after our first INIT frame, the link reads INIT, no frame we send acks anything, no nak is sent and nothing is counted, although the partner's frames keep arriving. Event 6 after the window, with ``LOST_FLITS`` 0. After the INIT replays the link comes up with the partner and carries traffic. After every sweep point the written value is there exactly when it must be, and never the value on the bus during the reset.
     - R2, O7, resets
   * - review
     - ``+test=review +seed=10``
     - Every receive queue full, then corrupted and replayed duplicates with slot bits set. In each network in turn, 127 flits held, M + 1 corrupted and the acks lost, and then 127 flits held and the 128th followed at once by duplicates of the frames before it. The partner reset alone, silent, and sending an ack outside the window a few cycles after its own flits stopped, each with the mesh still sending. Last, the partner reset alone on a quiet link before any sequenced frame, and then our ``rst_n``.
     - All 128 flits of each queue out intact, M and M + 1 delivered once each, and the duplicates behind the 128th flit written over nothing. ``FAIL_CAUSE`` 3 for the partner reset, 5 for a silent partner (not before three timeouts), 4 for the ack outside the window, each in traffic from the mesh with ``LOST_FLITS`` exact. On the quiet link, ``FAIL_CAUSE`` 3 with the partner still in INIT and no error counted, then RUN on both ends after ``rst_n`` and traffic delivered both ways.
     - R1, R3, O1, second review case 1
   * - linkup
     - ``+test=linkup +seed=11``
     - The bridge enabled first, the partner first, and the ack of either side's INIT frame 4 lost. Then our INIT frames all acknowledged while every INIT frame of the partner is lost. Then stale copies of the partner's INIT frames 2 and 4 on a quiet link just after link-up, and of its INIT frame 0 after sequenced traffic.
     - INIT frames repeated past ``FAIL_LIMIT`` timeouts without FAILED, RUN in every order, far credits equal to the partner's limit of 16 beside our 128. With our INIT frames acknowledged and the advertisement missing, at least five INIT frames resent in 200 cycles (``REPLAY_TIMEOUT`` 64), and RUN once the partner's frames get through. Each early stale INIT frame is answered by an ack-only frame acking 4, with the link in RUN, ``FAIL_CAUSE`` 0 and shadow counts. The late one is event 3, with ``LOST_FLITS`` exact.
     - second review cases 2 and 4, O6, receive rule 5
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

Coverage and mutants
--------------------

In the release runs (release-1, ``runs/release_1.rst``, release-2,
``runs/release_2.rst``, and release-4, ``runs/release_4.rst``, on the same
RTL) sign-off's ``bench``,
``gatesim``, ``coverage`` and ``mutants`` checks passed on the release RTL and
on its synthesized and final netlists. The figures below are those of run
function-3 on the same RTL.

Sign-off measures the twelve runs together. These figures come from run
function-3: ``signoff run signoff/clb.toml --only coverage`` and ``signoff
run signoff/clb.toml -j 4 --only mutants``, with and without ``--seed 2``, on
the RTL whose ``LOST_FLITS`` counts the packer and frame registers. The
second draw is not a bar. We run it to look for weak spots, and it led to
the checks on naks, idle mesh credits, the 128th flit, the INIT timer, the
first frames after ``rst_n`` and the exact ``LOST_FLITS`` above.

======================================= ============= =====================
measure                                 result        bar
======================================= ============= =====================
lines                                   677 of 677    90%
branches                                345 of 346    90%
mutants, all modules                    30 of 30      26 of 30
mutants, control logic                  20 of 20      14 of 20
mutants, all modules, ``--seed 2``      27 of 30      26 of 30
mutants, control logic, ``--seed 2``    19 of 20      14 of 20
======================================= ============= =====================

The release 1.2 RTL, with the episode cases in the errors run, gave these
first-draw figures in a ``signoff --only lock,design,bench,mutants,coverage``
run on the patched files (the files as they now stand): 677 of 677 lines, 345 of 346 branches,
30 of 30 mutants over all modules and 20 of 20 in control logic, with one of
each group proved equivalent. With ``--seed 2`` it gave 27 of 30 and 19 of
20, and the survivors are the four in the table below. In run release-5
the ``gatesim`` check passed on the ECO's synthesized and final netlists (24
of 24), and ``bench``, ``coverage`` and ``mutants`` passed again under the
ECO's own sign-off configuration of that release.

In the first draw one mutant of each group was proved equivalent and
replaced, and in the second draw one of all modules. The branch left
uncovered is the ``test_mode`` arm of ``clb_reset_sync``, which a test could
reach, so it is not excluded. The two mutants of the replay read pointer in
``clb_replay`` (the skip compare inverted, and the pointer moving on without
a read) are caught by the checks on acknowledged frames, in the replay and
review runs.

Four survivors of the second draw of function-2 are now caught. The run
named is the first that failed in the mutant run. The flits packed outside
RUN are counted twice since the RTL counts the packer register, which even
the bound of the old check saw.

==================================================== ========== =========================================================
mutant                                               run        check
==================================================== ========== =========================================================
reset of ``rx_ack_owed`` lost (``clb_rx_check``)     latency    an owed ack kept from before ``rst_n`` sends an ack-only
                                                                frame ahead of INIT frame 0
``rx_nak_owed`` kept past an accept                  idle       a nak naming the frame accepted after its error
(``clb_rx_check``)
``rx_nak_owed`` held for one cycle only              idle       no nak for a corrupted frame right behind the
(``clb_rx_check``)                                              partner's nak
flits packed outside RUN (``clb_tx_pack``)           linkloss   the flits of the last pick are counted twice in
                                                                ``LOST_FLITS``
==================================================== ========== =========================================================

The survivors that remain, and why we think no test reaches them (argued
from the specification and the RTL, not proved):

=================================================== ===============================================
mutant                                              reason
=================================================== ===============================================
``tx_clock_en`` stuck at 1 (``clb.sv`` line 475)    Every register and macro on the transmit branch
                                                    has its own enable, so a gate left open changes
                                                    power only and no port. The bench may not probe
                                                    the gate, because the sign-off design check
                                                    fails any reference inside ``dut`` (item
                                                    ``bench/inside``). Its enable is net
                                                    ``tx_clock_en`` on pin ``ENA`` of
                                                    ``u_gate_tx.u_icg`` in the synthesized netlist.
bit 13 of the ``REPLAYS`` saturation compare        The counter would have to pass 57,343 replays.
inverted (``clb_regs.sv`` line 166)
reset of ``since_last`` lost (``clb_tx_frame.sv``   The spacing counter counts every cycle in which
line 76)                                            nothing is sent and stops at 15. The link is
                                                    DOWN through ``rst_n``, which lasts at least 16
                                                    cycles, so the counter reaches its reset value
                                                    anyway.
request fields taken again while ``reg_req`` stays  The requester holds the fields stable until
high (``clb_reg_port.sv`` line 37)                  ``reg_ack``, so the same values are taken.
=================================================== ===============================================

Readings of the specification
-----------------------------

Where the documents leave a choice, the testbench takes the reading below.

* One frame can hold two fatal events, for example an INIT frame in RUN whose
  ack names a frame outside the window. The ack fields reach the transmitter
  at receive edge 4, and the window check follows there, so the receive-side
  event (3 or 6) is taken as the first one.
* A nak dropped by the PHY together with the sequenced frame that carried it
  leaves a gap at the partner, which then naks and causes one more replay.
* The one-frame-per-cycle checks use a router that uses a credit in the cycle
  after it arrives, which is the fastest the CHI rules allow.
* An ack moves the replay pointer at receive edge 6 (the specification's
  transmit timing), so a replay read on that edge can still reach
  ``phy_tx_data`` 8 cycles after the ack was driven on ``phy_rx_data``. We
  allow 12 cycles before a covered frame counts as resent, and the same 12
  cycles bound the ack that a replay's first frame may follow.
* The window after DOWN is timed from our first INIT frame on
  ``phy_tx_data``, which leaves a few cycles after the link enters INIT, and
  is expected to last until 16 cycles short of ``REPLAY_TIMEOUT`` from there.
* The first 48 cycles after the first INIT frame lie inside the window after
  DOWN whatever ``REPLAY_TIMEOUT`` holds, since it is at least 64. The bridge
  judges nothing there, so it owes no ack and no nak and sends INIT frames
  only.
* A stale INIT frame is made by the partner sending a copy of one of its INIT
  frames with its current ack, as a PHY that delivers a late frame would.

What is not checked
-------------------

* Saturation of ``CRC_ERRORS``, ``SEQ_ERRORS``, ``REPLAYS`` and ``TIMEOUTS``,
  which needs 65,535 link errors. For ``SEQ_ERRORS`` these must be 65,535
  separate episodes, each ended by a replay. ``LOST_FLITS`` is driven into
  saturation.
* A nak and a replay timeout in the same cycle, which cannot be placed from
  the ports.
* ``STATUS`` bit 3 (replay running) while it is set.
* That a register write with a counter event in the same cycle wins, beyond
  bounds: the cycle of the write is not visible at the ports, so the run
  checks only that the count after the clear lies between the events after
  the acknowledge and those after the request. For ``SEQ_ERRORS`` the
  episode sweep shows that one of its loss points meets the clear, but not
  on which side of the boundary that point lies.
* The exact edge on which the window after DOWN ends, and a
  ``REPLAY_TIMEOUT`` written inside it. The runs check the window up to 16
  cycles short of its end, and otherwise only that the link comes up after
  it.
* Scan, which has its own shift simulation. ``test_mode`` is held low in
  every run, so the bypass of the reset synchronizers is not exercised, and
  its branch in ``clb_reset_sync`` is the one branch the runs leave uncovered.
* That the ``LOST_FLITS`` count is complete two ``clk`` cycles after the
  link enters FAILED. ``reg_ack`` rises up to six ``reg_clk`` cycles (60
  ``clk`` cycles) after the request, and the cycle in which the core takes
  the read does not show at the ports, so the runs read it only once the mesh
  has stopped.
* A nak that names the last frame sent, which starts no replay and is not
  counted in ``REPLAYS`` (Inula-CLB specification, Transmit rules). The runs
  do not depend on it.
* Bits outside the register fields, which read as zero and ignore writes
  (Inula-CLB interface, Registers), only in part: ``CTRL`` after writes to
  unmapped addresses, ``CREDIT_LIMIT``, the cleared counters and
  ``LOST_FLITS`` at saturation are compared in all 32 bits, ``CTRL`` is
  otherwise checked in bit 0, ``STATUS`` in bits 3 to 0, ``REPLAY_CTRL`` in
  bits 19 to 0 and ``FAIL_CAUSE`` in bits 2 to 0.
* That the outputs on ``clk`` are idle from the first rising edge of ``clk``
  after ``rst_n`` falls (Inula-CLB specification, Resets). The runs judge
  them from 8 cycles into ``rst_n``.
* A sequenced null frame in the cycle after a replay of a single frame, which
  the specification allows when the frame before that replay is 16 or more
  cycles back (Null frames). The null-frame check of every run takes 16
  cycles from the replayed frame and would fail it; no run has met that
  case.
* A replay read pointer that moves back to the frame after an ack lying
  behind it. The first frame after such a move is the oldest unacknowledged
  frame, which the checks allow, and the partner drops the frames sent twice
  as duplicates.

Scan shift and reset simulations
--------------------------------

Two short simulations cover what sign-off does not check: a shift through
every scan chain of the netlist, and a four-state run of the RTL in which no
control output may be unknown after reset. Each target prints one verdict line
and exits non-zero on failure, and each has a companion target that feeds the
check a broken input and passes only when the check fails. Their outputs go to
``build/clb/checks``.

======================= ====================================================================
target                  what it runs
======================= ====================================================================
``make scan-sim``       shift through all 17 chains of the netlist written from ``SCAN_DB``
                        (``build/clb/6_final.odb`` unless set)
``make scan-sim-fails`` the same with no chain report, then with one chain broken in a copy
                        of the netlist and another one flop short in a copy of the report
``make reset-x``        both resets at their minimum lengths on the RTL in Icarus, then
                        every register read once
``make reset-x-fails``  the same on a copy of ``clb_link_ctrl.sv`` whose link state
                        register has lost its reset
======================= ====================================================================

Scan shift
~~~~~~~~~~

``scripts/scan_netlist.tcl`` reads the database, writes its netlist with
``write_verilog``, and takes the chain order from ``scan_chains.rpt``. Every
flop in the report must be a rising-edge scan flop of the database, and the
chain count is taken from the ``scan_in`` ports. Icarus then runs the netlist
with the kit's Verilog cell models and the project's SRAM models. The kit has
RVT models only, so every threshold voltage is mapped to them in the
simulation copy. The netlist carries no delays, so the scan flops get 50 ps
from clock to ``QN`` (``scripts/scan_cells.v``) to keep a flop behind more
clock buffers from taking its neighbour's new value.

The testbench holds ``scan_en`` and ``test_mode`` high and every other input
low, and runs ``clk`` and ``reg_clk`` in phase at 100 MHz. Each chain gets its
own pseudo-random pattern, 256 bits longer than the longest chain, and the
run lasts that pattern plus the longest chain. A chain of N flops passes when
``scan_out`` repeats ``scan_in`` N cycles later, inverted when N is odd
because every SDFH stage drives ``QN``. A failing chain is reported with its
first mismatching bit and with the length and inversion at which the pattern
does come out, if any.

``make scan-sim-fails`` swaps the scan inputs of flops 200 and 201 of chain 3
in the netlist copy, which takes flop 200 out of the chain, and drops the
first flop of chain 12 from a copy of the report. It passes only if a missing
report is refused and the simulation then fails exactly chains 3 and 12.

Reset
~~~~~

``scripts/reset_x_tb.sv`` runs the RTL (``rtl/clb_pkg.sv`` first, then
``rtl/*.sv`` and ``models/*.sv``) with the kit's model of the ICG cell. No
register is initialized. ``clk`` runs for 2 ns with the resets unknown, and
then ``rst_n`` and ``reg_rst_n`` are asserted together for exactly 16 ns and
40 ns. All other inputs are held low. From the release of ``rst_n`` to the end
of the run, every falling edge of ``clk`` judges the four ``chi_rx*_lcrdv``,
the four ``chi_tx*_flitv``, ``phy_tx_valid`` and ``scan_out``. From the
release of ``reg_rst_n``, every falling edge of ``reg_clk`` judges
``reg_ack``. A flit, frame or read data output is judged only while its valid
or ``reg_ack`` is high. After the resets, each mapped register is read once,
starting in the first ``reg_clk`` cycle after the reset. The script also fails
if a one-bit output of the port table in the interface description is not
judged by the testbench.

``make reset-x-fails`` deletes the reset of ``link_state`` in a copy of
``clb_link_ctrl.sv`` made by ``sed`` at run time, and passes only if the
check then fails on a control output.

Results
~~~~~~~

The final database had not been built when these checks were written, so the
scan figures below come from the placed database, which has the same chains
(``make scan-sim SCAN_DB=build/clb/3_3_place.odb``).

====================================== ======= ======================================================
run                                    verdict figures
====================================== ======= ======================================================
``scan-sim``, ``3_3_place.odb``        pass    17 chains, 16 of 509 or 510 flops and one of 77
                                               (8,226 in all), 1,276 shift cycles, 130 s
``scan-sim-fails``, ``3_3_place.odb``  pass    missing report refused, chain 3 fails at bit 0
                                               and shifts as 509 stages instead of 510, chain 12
                                               fails at bit 0 and shifts as 510 stages against
                                               509 in the report
``scan-sim``, ``4_1_cts.odb``          fail    the netlist does not compile: clock tree buffers
                                               carry the names of nets (``clkbuf_port_clk``),
                                               which Verilog does not allow
``reset-x``                            pass    862 ``clk`` samples and 10 register reads, under 1 s
``reset-x-fails``                      pass    ``chi_rxreq_lcrdv`` unknown 3 ns after ``rst_n`` rises
====================================== ======= ======================================================

What the simulations leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Shift timing. The netlist runs without delays, and setup and hold in the
  shift mode are left to sign-off.
* Capture with ``scan_en`` low, the reset bypass under ``test_mode``, and any
  test pattern beyond the shift.
* A zero-delay race in the netlist itself, which the 50 ps on the scan flops
  would hide.
* Each reset alone, other phases of ``reg_clk``, and a reset during traffic.
* An unknown held in state that reaches the outputs only with traffic. For
  example, ``scripts/reset_x.sh`` run by hand on a copy of
  ``clb_chi_egress.sv`` without the reset of the CHI egress credit counters
  still passes, because with no flit queued the counters never reach
  ``chi_tx*_flitv``. A copy of ``clb_tx_frame.sv`` without the reset of
  ``frame_valid`` passes too, since that register is rewritten in every cycle
  and ``phy_tx_valid`` ignores it while the link is DOWN.
* In the RTL, an unknown condition takes the ``else`` branch of an ``if``, so
  the run can show a known output where a netlist would show an unknown one.
