Inula-CLB specification
=======================

Inula-CLB is the die-to-die link bridge between the coherent mesh of a
compute chiplet and one neighbour die. On the mesh side it is a CHI node with
four credited channels in each direction (REQ, SNP, RSP and DAT). On the PHY
side it sends and receives one 512-bit frame per core cycle over a 32-lane,
16 GT/s die-to-die PHY. Each frame carries one DAT flit and one control flit.
A CRC-16 and a go-back-N replay make the link lossless as seen from the mesh.
Four bridges sit on each compute die, one per neighbour. The block is
implemented flat, as one level, in ASAP7 at 1.0 GHz, and contains about 48,000
standard cells and 19 SRAM macros.

The ports, registers and the outcome of colliding requests are given in the
Inula-CLB interface description. This document explains how the bridge works.

Overview
--------

.. code-block:: text

      mesh (north edge)
   chi_tx* (to mesh)                      chi_rx* (from mesh)
      ^                                        |
   +--|----------- RX half ----------+---------v------- TX half ---------+
   |  clb_chi_egress                 |   clb_chi_ingress                  |
   |  clb_rx_queue (10 macros)       |   clb_tx_stage (5 macros, flops)   |
   |      ^                          |   clb_tx_arb                       |
   |      |                      seam|   clb_tx_pack                      |
   |  clb_rx_check  --- ack, nak, credits -->  clb_replay (4 macros)       |
   |      ^                          |   clb_tx_frame                     |
   +------|--------------------------+-----------|------------------------+
      phy_rx_* (from PHY)                  phy_tx_* (to PHY)
      PHY (south edge)

A flit from the mesh is registered, staged, picked by the arbiter, packed into
a frame with a sequence number and credit returns, written to the replay
buffer and sent. A received frame is checked for its CRC and sequence number,
its flits are written into the receive queues, and the queues drain to the
mesh as the mesh grants credits. The receive checker passes the partner's
acks, naks and credit returns across the seam to the transmit side.

Clocks
------

=========== ======== ==========================================================
clock       period   use
=========== ======== ==========================================================
``clk``     1.0 ns   core, every ``chi_`` and ``phy_`` port; the PHY's lane rate (16 GT/s) over 16
``reg_clk`` 10 ns    register port, asynchronous to ``clk``
=========== ======== ==========================================================

In scan shift both clocks run at 10 ns with ``scan_en`` and ``test_mode``
high.

Frame format
------------

Every frame is 512 bits, sent as one PHY word.

============ ============================================= ================
bits         field                                         kept for replay
============ ============================================= ================
319:0        DAT slot, one DAT flit                        yes
447:320      control slot, one REQ, SNP or RSP flit,       yes
             zero-extended to 128 bits
456:448      sequence number                               yes
457          DAT slot valid                                yes
459:458      control slot type: 0 none, 1 REQ, 2 SNP,      yes
             3 RSP
464:460      credit return, REQ                            yes
469:465      credit return, SNP                            yes
474:470      credit return, RSP                            yes
479:475      credit return, DAT                            yes
488:480      acknowledged sequence number                  no
489          ack valid                                     no
490          nak                                           no
492:491      frame kind: 1 INIT, 2 sequenced, 3 ack-only,  yes
             0 reserved
495:493      reserved, zero                                yes
511:496      CRC-16                                        no
============ ============================================= ================

The CRC is CRC-16/CCITT: polynomial 0x1021, initial value 0xFFFF, no
reflection and no final inversion, computed over bits 495:0 taken from bit 495
down to bit 0 (most significant bit first). Bits 488:480, 489 and 490 are the
live header, refreshed every time a frame is sent.

Because the CRC is linear, the CRC of a frame equals the CRC of the frame with
its live header set to zero, XORed with the zero-initialised CRC of the live
header alone at its place. We call the first part the kept CRC. The packer
computes it once, the replay buffer stores it in the CRC field, and
``clb_tx_frame`` combines it with the live header in its last stage. For
example, an ack-only frame has a constant kept CRC, since all its kept bits
are constant.

A frame's kind follows its content:

* an INIT frame carries one part of the sender's credit advertisement and is
  sent only in the INIT state;
* a sequenced frame carries at least one flit or one credit return;
* an ack-only frame carries neither, and only its live header means anything.

INIT and sequenced frames take a sequence number and are kept in the replay
buffer. Ack-only frames have sequence number zero and are never kept or
replayed, because acks are cumulative. The ack valid bit is set in every frame
sent in INIT or RUN. A receiver ignores bits 319:0 when the DAT slot valid bit
is clear, and bits 447:320 when the control type is zero.

Link protocol
-------------

Link states
~~~~~~~~~~~

``clb_link_ctrl`` holds the link state.

========= ===================================================================
state     behaviour
========= ===================================================================
DOWN      nothing sent, received frames ignored, no CHI credits granted
INIT      the five INIT frames are sent and replayed as needed, only INIT
          frames and acks are taken from the partner
RUN       traffic
FAILED    nothing sent, received frames ignored, no CHI credits granted,
          held flits discarded and counted
========= ===================================================================

The link leaves DOWN for INIT when ``LINK_ENABLE`` is set and
``phy_link_up`` is high. It goes from INIT to RUN when both halves of the
handshake are done: the partner's advertisement is complete (its INIT frame 4
was accepted) and our own INIT frame 4 has been acknowledged. The two events
can come in either order and on different cycles.

For ``REPLAY_TIMEOUT`` cycles after leaving DOWN, the bridge ignores received
frames exactly as it does in DOWN. A frame in this window is not checked,
counted, acknowledged or nakked, and its ack, nak and credit fields are not
taken. If the edge that enters INIT is edge 0, frames sampled at the PHY
receive port on edges 1 to ``REPLAY_TIMEOUT`` are ignored, and the first frame
judged is the one sampled on edge ``REPLAY_TIMEOUT`` + 1. Our own INIT frames
go out from the start of the window as usual. We need the window because a
side that was reset alone can still find the partner's replays of its old
INIT frames on the wire. It would complete INIT from them, and then take a
flit that the partner sent before the reset. The partner's acks of our INIT
frames are lost in the window too, so a link-up normally costs at least one
replay timeout in INIT and one replay of our INIT frames, and both are counted
in ``TIMEOUTS`` and ``REPLAYS``. The window is counted against the live
``REPLAY_TIMEOUT``. If a new value *N* is stored on edge *W* of the window,
the last frame ignored is the one sampled on edge max(*N*, *W* + 2). A value
stored on edge ``REPLAY_TIMEOUT`` - 1 or later no longer changes the window.

These events are fatal in INIT or RUN and move the link to FAILED:

==== ==========================================================================
code event
==== ==========================================================================
1    ``phy_link_up`` low
2    ``LINK_ENABLE`` cleared
3    an INIT frame with a good CRC, once the partner's advertisement is
     complete, that is not a duplicate (receive rule 5), in INIT as in RUN
4    an ack or nak naming a frame outside the transmit window
5    ``FAIL_LIMIT`` replay timeouts in a row without ack progress, in RUN
     only; the last of them is counted in ``TIMEOUTS`` and starts no replay
6    a sequenced frame with a good CRC while the partner's advertisement is
     still incomplete
==== ==========================================================================

The first fatal event's code is kept in ``FAIL_CAUSE``. Only a core reset
(``rst_n``) leaves FAILED. Timeouts in INIT are not counted towards event 5,
because the partner may come up much later than we do, and we keep repeating
our INIT frames until it does.

Sequence numbers and the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers are 9 bits and wrap. The transmitter keeps ``next_seq``, the
number the next INIT or sequenced frame will take, and ``acked_seq``, the last
frame the partner acknowledged. Both start at reset with ``next_seq`` = 0 and
``acked_seq`` = 511. The frames ``acked_seq`` + 1 to ``next_seq`` - 1 (modulo
512) are outstanding, and at most 256 may be, so a window never covers half
the sequence space. A received ack or nak naming sequence number *a* is inside
the window when (*a* - ``acked_seq``) mod 512 is at most (``next_seq`` - 1 -
``acked_seq``) mod 512. Naming ``acked_seq`` itself is inside the window and
makes no progress.

The receiver keeps ``expected_seq``, starting at 0. The ack it sends is always
``expected_seq`` - 1, the last frame it accepted (511 before any).

INIT and the credit advertisement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each side advertises its ``CREDIT_LIMIT`` for each network (1 to 128, taken
from the register when the link leaves DOWN). A credit field holds at most 31,
so every side sends exactly five INIT frames, with sequence numbers 0 to 4.
Frame *i* carries, for each network, min(31, max(0, limit - 31 *i*)) credits.
With the default limit of 128 that is 31, 31, 31, 31 and 4; with a limit of 16
it is 16, 0, 0, 0 and 0. The advertisement is complete when INIT frame 4 has
been accepted, so ``expected_seq`` = 5, and RUN numbering continues at 5 on
both sides. The receiver adds the credit fields of every accepted INIT frame
to its far credits.

The INIT frames are written into the replay buffer like sequenced frames and
are replayed on a nak or a timeout. While in INIT a side also answers accepted
INIT frames with acks, piggybacked or in ack-only frames.

Receive rules
~~~~~~~~~~~~~

``clb_rx_check`` judges every frame that arrives with ``phy_rx_valid`` high in
INIT or RUN, apart from the window after DOWN (see Link states). In order:

1. A frame with a bad CRC, or with the reserved kind 0, is dropped and counted
   in ``CRC_ERRORS``. If no nak is outstanding, a nak is sent and a nak is
   then outstanding.
2. A frame with a good CRC always has its ack and nak fields passed to the
   transmitter, whatever its kind and whatever the receiver's own state.
   Nothing else is taken from an ack-only frame.
3. An INIT frame while the partner's advertisement is incomplete, or a
   sequenced frame once it is complete, is accepted if its sequence number is
   ``expected_seq``. Its credit returns (and for a sequenced frame its flits)
   are taken, ``expected_seq`` is incremented, an ack is owed, and any
   outstanding nak is cleared.
4. Such a frame with another sequence number is a duplicate if
   (``expected_seq`` - 1 - seq) mod 512 is below 256, and is then dropped with
   a fresh ack owed. Otherwise there is a gap. The frame is dropped and an ack
   is owed. If no nak is outstanding, the gap opens an error episode, so the
   frame is counted in ``SEQ_ERRORS`` and a nak is sent. A gap frame inside an
   episode that a bad CRC or an earlier gap opened is not counted. This
   applies from release 1.2. Releases 1.0 and 1.1 count every frame dropped
   for a gap, so one lost frame counts once for each frame that arrives
   before its replay.
5. An INIT frame once the partner's advertisement is complete is a duplicate
   if ``expected_seq`` is 5 and its sequence number is 4 or less, and is then
   dropped with a fresh ack owed. ``expected_seq`` is 5 before any sequenced
   frame is accepted, and again after every 512 sequenced frames. Any other
   INIT frame is fatal event 3, in INIT as in RUN. So is a duplicate whose ack
   field names 511 (none of our frames) after our own INIT frame 4 was
   acknowledged, because only a partner that was reset alone sends that. This
   test comes before rule 2 takes the frame's ack.
6. A sequenced frame while the partner's advertisement is incomplete is fatal
   event 6. It can only arrive after our own side was reset alone.

A nak names ``expected_seq`` - 1, the last frame accepted, like an ack. One
nak is sent per error episode. An error episode opens with the error that
owes its nak and ends only when a frame is accepted. If the nak is lost, the
frame accepted from the partner's timeout replay ends it. A frame lost while
an episode is open, including one opened by a corrupted ack-only frame or
duplicate that no replay answers, adds nothing to ``SEQ_ERRORS``, gets no
nak, and is replayed when the partner's replay timer expires. Because rule 2
takes acks from every good frame and rule 4 acks duplicates again, a
corrupted ack-only frame on a quiet link cannot take the link down. The next
good frame from either side repairs it.

Note that a receiver only compares kinds against its own receive half. A side
whose own INIT frame 4 is still unacknowledged, and which is therefore still
in INIT, accepts sequenced frames once the partner's advertisement is
complete. The partner entered RUN legitimately in that case, and the ack it
needs arrives in those same frames.

Transmit rules
~~~~~~~~~~~~~~

Every frame carries the receiver's current ack (``expected_seq`` - 1) and the
nak bit if a nak is owed. Sending any frame pays the owed ack, and the nak
with it.

When the transmitter receives an ack or nak naming *a* inside the window,
``acked_seq`` becomes *a*, freeing the replay entries up to it. A nak then
also starts a replay of the frames *a* + 1 to ``next_seq`` - 1. A nak that
names the last frame sent starts no replay and is not counted in
``REPLAYS``. The replay timer counts cycles while frames are outstanding and
no replay runs, and restarts on every ack progress. When it reaches
``REPLAY_TIMEOUT`` the timeout is counted and a replay starts: in RUN of all
outstanding frames, and in INIT of the INIT frames from sequence number 0. A
nak or a timeout that comes during a replay restarts it from its new first
frame.
Frames that are already past the replay read when the replay restarts are
still sent, and the partner drops them as gaps or duplicates. An ack that
arrives during a replay and covers the replay read pointer moves the pointer
to the frame after the ack, and the replay ends if that is ``next_seq``, so a
sequenced frame is never read again once it is acknowledged.

In INIT the replay timer also runs while nothing is outstanding but the
partner's advertisement is still incomplete. Every timeout in INIT replays the
INIT frames from sequence number 0, those already acknowledged included: with
frames 0 and 1 acknowledged and 2 to 4 outstanding, it sends 0 to 4. So a
partner that comes up late, or that lost our frames while it was down, still
gets our advertisement. Entering RUN ends an INIT replay.

New frames wait while a replay runs, and new sequenced frames wait while the
window is nearly full (see Transmit timing below).

Transmit timing
~~~~~~~~~~~~~~~

Three choices in the transmit units shift the rules above by a cycle or two,
to keep the long paths short. They follow the receive edges of the Receive
path table and the transmit edges of the Transmit path table.

======================= ===========================================================
choice                  exact behaviour
======================= ===========================================================
ack and nak judged one  The ack and nak fields reach ``clb_replay`` at receive edge
cycle late              4 and are registered there at edge 5 before they are
                        judged. ``acked_seq``, the replay pointer, a replay start,
                        the timer restart and fatal event 4 take effect at edge 6.
                        A nak stops the arbiter and packer already in the cycle
                        after edge 4.
new picks stop at 254   A pick or a sequenced null frame registered on edge *k*
outstanding             needs at most 253 frames outstanding after edge *k* - 2.
                        Outstanding frames are those packed at transmit edge 3
                        and not yet acknowledged. The picks already in flight
                        then fill the window to at most 256. INIT frames do not
                        wait for the window.
credit returns lag one  The packer takes credit returns from a register that holds
cycle                   the receive queue's count less the returns already taken.
                        An entry freed by a queue read at edge *e* is first
                        carried by a frame packed at edge *e* + 2, and a sequenced
                        null frame is due for it from the same cycle.
======================= ===========================================================

Null frames
~~~~~~~~~~~

When no INIT, sequenced or replayed frame is ready, the transmitter sends a
null frame if it owes something and at least 16 cycles have passed since the
last frame of any kind. The packer decides on a sequenced null frame one cycle
before it is selected, so that frame can follow a replay of a single frame in
the next cycle when the frame before that replay is 16 or more cycles back.
The null frame is:

* a sequenced null frame, if credit returns are pending (it carries up to 31
  per network, and the current ack);
* otherwise an ack-only frame, if an ack is owed.

While the window is full a sequenced null frame cannot go, so an owed ack then
leaves in an ack-only frame even with credit returns pending. Without that
rule both sides can wait for each other's ack with full windows.

A nak is not held back by the 16-cycle spacing. It leaves in the next cycle
with no other frame, in an ack-only frame, except while a replay starts: from
the cycle in which a partner's nak reaches the transmitter (receive edge 4),
or the replay timer is one count from expiry, until the first frame of the
replay that follows (for up to two cycles where none follows), no ack-only
frame is sent. A nak that falls due in that time leaves on the next frame, up
to three cycles late, normally on the first replayed frame.

A network frees at most one receive queue entry per cycle, so at most 16
credits build up between null frames and a 5-bit field keeps up with one-way
traffic. On an idle link, once the last acks are paid, nothing is sent at
all.

Credits
~~~~~~~

Far credits: for each network the transmitter holds a count (0 to 128) of
entries free in the partner's receive queue. It starts at zero, takes every
credit field of accepted INIT and sequenced frames, and loses one for each
flit sent. A flit is sent only against a far credit of its network.

Credit returns: for each network the receiver counts the entries freed in its
receive queue (one per flit sent to the mesh) and not yet returned. Each
outgoing sequenced frame (new, not replayed) takes min(count, 31) of them. A
replayed frame carries the returns it held when first sent, and the partner
applies them once, when it accepts the frame.

Mesh credits in: ``clb_chi_ingress`` grants ``chi_rx<ch>_lcrdv`` pulses, at
most one per cycle and channel, only in RUN, while the credits granted and
not yet used stay below 15 and, with the flits held, below the staging
capacity (64 DAT flits, ``CTL_DEPTH`` control flits per network).

Mesh credits out: ``clb_chi_egress`` counts ``chi_tx<ch>_lcrdv`` pulses (up
to 15 per channel) and sends a flit only against one.

FAILED
~~~~~~

On entering FAILED the bridge stops sending, grants no CHI credits and
discards every flit it holds that has not left (the CHI input registers, the
staging RAM, the control queues, the pick, packer and frame registers, and the
receive queues). Their number is added to ``LOST_FLITS``, so the counter
follows exactly from the flits seen at the ports (Inula-CLB interface,
registers). Flits that the mesh
sends later against credits granted earlier are accepted, dropped and
counted. Frames arriving from the PHY are ignored.

Units and pipeline
------------------

Transmit path
~~~~~~~~~~~~~

Cycles are counted in ``clk`` edges from the edge that samples a flit into the
CHI input register (edge 0). A flit held in the CHI input register after edge
*t* is on ``phy_tx_data`` after edge *t* + 5, so the transmit latency is 5
cycles against the 6 allowed (6 cycles from the CHI port).

==== ================ ==========================================================
edge unit             stage
==== ================ ==========================================================
0    clb_chi_ingress  CHI input register
1    clb_tx_stage     DAT flit written to the staging RAM, control flit written
                      to its queue
2    clb_tx_arb       pick registered, staging RAM read address clocked in,
                      control flit registered from its queue
3    clb_tx_pack      packer register: payload, sequence number, kind, credit
                      returns, kept CRC
4    clb_replay,      replay buffer write at the sequence number's low 8 bits;
     clb_tx_frame     new, replayed or ack-only frame selected with the live
                      header
5    clb_tx_frame     CRC completed, PHY transmit register
==== ================ ==========================================================

The arbiter picks in the cycle after edge 1, from queue state registered at
edge 1, so a flit written at edge 1 can be picked at edge 2. It picks at most
one DAT flit and one control flit per cycle. The control slot goes round
robin over REQ, SNP and RSP among the networks that hold a flit and a far
credit. The DAT slot takes the oldest staged DAT flit if there is a DAT far
credit.

The replay buffer is four single-port 256x128 RAMs that together hold 256
frames of 512 bits, indexed by the low 8 bits of the sequence number. Macro
*k* holds frame bits 128 *k* + 127 to 128 *k*, with the live header stored as
zero and the CRC field holding the kept CRC. A replay read at edge *r*
delivers its frame to the edge-4 select at edge *r* + 1, so a replay read
stands in the pipeline where the packer register stands for a new frame.
When a replay is requested, the arbiter stops at once, the frame in the packer
register is still written at the next edge, and the replay reads start after
that write. A replay read is made only in a cycle in which neither the pick
register nor the packer register holds a new frame, so the replay RAM is never
read and written on one edge. One frame is read per cycle until
``next_seq`` - 1 has been read.

Receive path
~~~~~~~~~~~~

Counted from the edge that samples the PHY receive port (edge 1). A frame
driven on the PHY port just after edge *t* is sampled at edge *t* + 1 and its
flits are on the CHI outputs after edge *t* + 6 when the mesh holds a credit,
so the receive latency is 6 cycles against the 7 allowed.

==== ================ ==========================================================
edge unit             stage
==== ================ ==========================================================
1    clb_rx_check     PHY receive register
2    clb_rx_check     CRC partial sums, header decode
3    clb_rx_check,    CRC and sequence check registered; each slot written
     clb_rx_queue     speculatively at its queue's write address where the
                      not-full flag allows
4    clb_rx_queue,    write pointer committed if the frame was accepted; ack,
     clb_rx_check     nak and far credits passed to the transmitter
5    clb_chi_egress   queue read when the mesh has given a credit
6    clb_chi_egress   CHI output register
==== ================ ==========================================================

The write at edge 3 cannot wait for the check, which is computed in the same
cycle, so it is speculative. Its address is the committed write pointer plus
one if the previous frame's write is still pending and was accepted. The
not-full flag that gates it is chosen between two flags precomputed from the
registered pointers (occupancy below 128, and below 127) by the check result
registered for the previous frame. Counting every pending write, accepted or
not, would be wrong. A nearly full queue that took a rejected duplicate would
then block the next, accepted flit, whose slot the pointer later commits with
stale data in it. An accepted flit never meets a full queue, because the
partner held a credit for it, and an assertion says so.

Memories
--------

========================= ================================ ===============================
use                       macros                           organization
========================= ================================ ===============================
replay buffer             4 fakeram_256x128 (1RW)          256 frames, 128 bits per macro
transmit DAT staging      5 fakeregfile_64x64 (1R1W)       64 DAT flits of 320 bits
receive DAT queue         5 fakeregfile_128x64             128 flits of 320 bits
receive REQ queue         2 fakeregfile_128x64             128 flits of 128 bits
receive SNP queue         2 fakeregfile_128x64             128 flits of 96 bits
receive RSP queue         1 fakeregfile_128x64             128 flits of 64 bits
========================= ================================ ===============================

Every macro is reached through a wrapper (``clb_ram_256x128``,
``clb_ram_128x64``, ``clb_ram_64x64``). A register file read clocks its
address in at the read clock edge and gives its data 218 ps later (typical
view). A read and a write of the same address on the same edge return the old
data. The design never relies on that case. Control flits stage in flops,
``CTL_DEPTH`` entries per network.

Sizes and margins
-----------------

Receive queue depth: each network's queue is 128 entries, the largest
``CREDIT_LIMIT``.

Replay buffer: 256 frames. The window must cover a round trip at one frame
per cycle: our 5 transmit cycles, the PHY in both directions, the partner's 4
cycles to its ack, up to 16 cycles of null-frame spacing, and our 4 receive
cycles. With a PHY of up to 100 cycles each way that is about 230 frames.

Sequence space: 512, twice the window, so a duplicate can always be told from
a new frame.

Credit fields: 5 bits, up to 31 per frame. On one-way traffic the receiving
side returns credits only in null frames, one per 16 cycles, while it frees up
to 16 entries per network in that time. 16 fit in a field, 15 would not.

Staging: 64 DAT flits and ``CTL_DEPTH`` control flits per network. A mesh
credit is reused after grant, router launch, CHI input register, queue write
and pick, which is 5 cycles with a registered router. A control network needs
at least that many entries to run at one flit per cycle, so ``CTL_DEPTH`` is
6 or more. It is set within 6 to 12 by the cell count at the first synthesis.

Replay timeout: ``REPLAY_TIMEOUT`` (default 1024 cycles) must exceed the round
trip above plus the 16-cycle null spacing. Values below 64 are taken as 64.
The receive window after DOWN uses the same value, because the partner's frames
that it must outlast were sent at most one round trip earlier.

Clocks, resets, gating and scan
-------------------------------

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
``clb_reset_sync`` (two flops) in their own domain. Behind the synchronizer
every register that needs a reset takes it synchronously, because the scan
flops have no reset pin. Only control registers are reset. Data registers
are qualified by a reset valid bit.

====================== =================================================== ==========
reset                  what it does                                        minimum
====================== =================================================== ==========
``rst_n`` alone        whole core to its reset state: link DOWN, every     16 ``clk``
                       register to its default (``LINK_ENABLE`` clear),     cycles
                       queues and pointers empty, no CHI credits granted,
                       ``reg_ack`` held low; a register request pending at
                       the register port waits and is performed once after
                       the reset. Outputs on ``clk`` are idle after the
                       first rising edge of ``clk`` that follows the fall
                       of ``rst_n``
``reg_rst_n`` alone    register port front end idle, ``reg_ack`` low; the   4 ``reg_clk``
                       core and the link are untouched; an access already   cycles
                       seen by the core may still be performed once, and
                       none is started by the reset. ``reg_req`` must be
                       low during the reset, and a request raised right
                       after it is served. ``reg_ack`` falls at the first
                       rising edge of ``reg_clk`` after ``reg_rst_n``
                       falls
====================== =================================================== ==========

The ``rst_n`` minimum covers the two synchronizer stages, one stage of reset
distribution and the clearing edge, with margin for the mesh router, whose
link-layer credit state shares ``rst_n``. The ``reg_rst_n`` minimum covers the
two synchronizer stages and one full cycle of the request level low, which
the core side sees within ten ``clk`` cycles. ``clk`` must run during
``rst_n``, and ``reg_clk`` during ``reg_rst_n``.

Register crossing
~~~~~~~~~~~~~~~~~

The register port is a four-phase level handshake. ``clb_reg_port`` (on
``reg_clk``) captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises its
request level in the same edge. ``clb_regs`` (on ``clk``) sees the level
through a ``clb_sync``, performs the access once, registers the read data and
raises its acknowledge level. The front end sees that through a ``clb_sync``,
takes the read data and raises ``reg_ack``. When ``reg_req`` falls the front
end drops its level, the core drops its acknowledge, and the front end drops
``reg_ack``. The fields and the read data are stable whenever the level that
qualifies them is seen, so they cross without synchronizers. A toggle
handshake is not used, because resetting one end alone would change the
parity that the other end compares against.

``reg_ack`` is ANDed with a copy of ``rst_n`` synchronized into ``reg_clk``
(asserted asynchronously), so it falls as soon as the core enters reset and
stays low until the core is out of reset.

Clock gating
~~~~~~~~~~~~

Three ``clb_clock_gate`` instances (ASAP7 ICG) sit near the clock root in
``clb``:

=========== ====================================================== ===========================
branch      contents                                               enable
=========== ====================================================== ===========================
transmit    staging, arbiter, packer, replay datapath and macros,  any flit held, a transmit
            frame registers                                        stage busy, a replay or
                                                                   INIT running, a null frame
                                                                   or nak due
receive     check datapath after the PHY receive register          a receive stage busy
queue       receive queue macros and egress registers              a queue not empty or a
                                                                   queue write pending
=========== ====================================================== ===========================

Link control, registers, pointers, credit counters and timers stay on the
free-running clock, and so do the CHI and PHY input registers, which have
their own enables. A branch enable therefore comes from registers only. The
branch gate sits at the root of its tree, about 200 ps ahead of the flops
that launch its enable, so an enable taken from an input port could not meet
the gate's setup check. Synthesis adds gates for wide registers that have an
enable. Every gate takes ``scan_en`` on its test enable. On an idle link the
three branches stop, apart from the rare null frame.

Clock tree
~~~~~~~~~~

Every flop sits exactly one leaf cell below a buffer tree. The leaf is a
synthesis clock gate for an enabled register, or a leaf buffer for the rest.
The flow clones each synthesis gate so that every copy drives at most 16 flops
that lie within a box of 28 um half perimeter, with no buffer below it, and
gives the flops that hang straight on a tree net leaf buffers of the same kind.
A leaf net drives flops, so the router takes it on the lowest signal layers,
and a wide one is slow even with few flops. The release 1.3 build has 849
leaves: 783 leaf clock gates and 66 leaf buffers (run leaf-count).

Four trees start from a buffer at the ``clk`` port: one below each branch gate
and one below a root buffer of the ungated registers. Each tree net first gets
cluster buffers, each driving at most 8 leaf cells within 20 um, and the tree
builder then builds its tree over the cluster buffers. The tree builder
clusters the sinks of its largest tree only, and below the others it left
last-level nets of up to 20 leaf cells over 60 um.

The trees differ in depth. The flow delays the roots of the early ones by
chains of buffers, so that the middle of each tree's spread of arrivals (2nd
to 98th percentile) meets that of the latest tree. This is done twice: once on
the placement estimate when the tree is built, and again after the repair on a
global route of the block, because the placement estimate takes every clock
wire on M5 while the leaf nets are routed lower.

The SRAM clock pins are taken off the tree before it is built, because the
tree builder would put them on a macro tree of their own and delay the
registers to match it. Each SRAM then gets a buffer beside its clock pins, fed
from the tree net nearest to it, so that it sits one cell below the tree like
a flop. ``reg_clk`` has a tree of its own in the same form.

The scan chains are stitched leaf by leaf (see Scan), so that a shift path
joins two flops of one leaf wherever it can. A chain then crosses from one
leaf to the next about once in 8 flops. With leaves of up to 16 flops and no
width bound (run cts-1), 57 shift paths missed hold before repair, against
about 2,300 with chains stitched by placement alone.

Scan
~~~~

Full scan with 17 chains: chains 0 to 15 on ``clk``, chain 16 on
``reg_clk``. The flow swaps flops for scan flops, builds the clock leaves, and
stitches by placement: the leaves are sorted into 16 bands by height, and each
chain walks its band eastward and back westward with the flops of a leaf kept
together.
``test_mode`` bypasses the reset synchronizers so that resets are controlled
from ``rst_n`` and ``reg_rst_n`` directly. The SRAMs are not on the chains. No
chain ends on a synchronizer's first stage. In the RTL, ``scan_out`` is tied
low and ``scan_in`` is unused until the chains are stitched.

Floorplan
---------

The outline is a 2:1 rectangle, sized at the first synthesis so that cells and
macros fill 46% of the core. The receive path takes the west half and the
transmit path the east half, mirrored about a seam near the middle, with the
frame's header and CRC bits next to the seam on both sides. ``clk`` enters at
the middle of the south edge.

=================== ==========================================================
region              content
=================== ==========================================================
south, TX half      port strip with the PHY transmit registers beside their
                    pins, CRC combine, live header, ``phy_tx_data`` with bit
                    511 next to the seam
middle, TX half     the 4 replay macros as two back-to-back pairs, each macro's
                    pin edge facing the logic column of its 128-bit slice
north, TX half      port strip with the CHI input registers, control queues
                    next to the seam, 5 staging macros under the strip, above
                    the logic columns
south, RX half      port strip with the PHY receive registers, CRC and
                    sequence check, the check next to the seam
north, RX half      port strip with the CHI output registers, then 10
                    receive-queue macros in two rows of five, DAT on top
west edge           register port, scan ports, ``rst_n``
=================== ==========================================================

Port strips. Along the north and south edges the macros stand back from the
pins by a strip of standard-cell rows and the macros' 2 um halo: 15 rows
(4.05 um) on the north edge and 13 rows (3.51 um) on the south edge. A port
register is the flop that an input port reaches, or that drives an output
port, through buffers and inverters alone. Each one stands in the strip beside
its pin, with the cells between it and the pin, so that the port's pin net is
a few microns long and the hand-off timing model, which lumps that net into a
capacitance at the pin, stays close to the block's own timing. A port that
enters logic without a register of its own (the credit returns,
``phy_link_up``) gets its port buffer beside its pin instead, and the scan
enable tree its root buffer. The strip's depth follows from the registers per
micron of edge. The north edge carries 4.99 port registers a micron, each with
its scan twin, output inverter and port buffer taking up to 1.78 um of row;
the south edge carries 4.19 a micron. At a fill of 0.6 that is 15 and 13 rows.
The fill is as high as the core's height allows: the replay macros (84 um)
and the staging macros beside them (28 um) take 112 of the core's 123.66 um
and the halos 4 more, which leaves 28 rows for both strips. The rest of each
strip row is left for taps, the clock tree, timing repair and hold buffers.
The outline and every pin stay as in release 1.0, so the receive queues move
6 um down in front of the upper west pins, and the west queue column stands
14 um off the west edge.

Macros stay upright (R0 or MY) with their pins facing logic. Side by side they
abut on their pinless edges or stand at least 14 um apart, because shorter
rows get no taps, and a macro at the west or east core edge sits flush with
it. The replay
pins are 24 nm squares that the router reaches only where an M4 and an M5
track cross them, so each replay macro is placed with its pin edge on the
track grid (48 nm pitch), and the two macros of a pair stand 40 nm apart. Signals
route on M1 to M7. The power grid runs from the M1 and M2 rails through M5
to M7 straps to an M8 and M9 mesh, with six M9 straps per rail on a 40 um
pitch as the block's supply pins. Every macro has M5 and M7 straps of its
own (2.7 um and 4 um pitch) over its M4 supply bars, because the core pitches
leave one or two M5 straps and often no M7 over an 8.36 um register file, and
its current would then cross M6. M8 runs at a 5.6 um pitch and carries power
only. The macros alone draw about 60 mW (5, 3 and 2 mW per 256x128, 128x64
and 64x64 macro).

Unit boundaries
---------------

Every unit runs on ``clk`` and takes the synchronized core reset
``core_rst_n``. Datapath registers run on the gated branch clocks
``clk_tx``, ``clk_rx`` and ``clk_queue``. The signals that cross between
units are listed here. Pulses last one cycle. All are registered at the
source unless marked combinational.

Link control and configuration (from ``clb_link_ctrl`` and ``clb_regs``):

======================================== ===== ==============================================
signal                                   width meaning
======================================== ===== ==============================================
``link_state``                           2     0 DOWN, 1 INIT, 2 RUN, 3 FAILED
``init_start``                           1     pulse on DOWN to INIT
``limit_req``, ``_snp``, ``_rsp``,       8     CREDIT_LIMIT per network, latched at
``_dat``                                       ``init_start``
``replay_timeout``                       16    REPLAY_TIMEOUT, live
``rx_drain``                             1     level: received frames are ignored, the
                                               window after DOWN
``fail_limit``                           4     FAIL_LIMIT, live
======================================== ===== ==============================================

Receive check to transmit side (``clb_rx_check`` to ``clb_tx_frame``,
``clb_replay``, ``clb_tx_arb``), registered at receive edge 4:

======================================== ===== ==============================================
signal                                   width meaning
======================================== ===== ==============================================
``rx_ack_seq``                           9     ``expected_seq`` - 1, sent in every frame
``rx_ack_owed``                          1     level: an ack is owed
``rx_nak_owed``                          1     level: a nak is owed
``far_valid``                            1     pulse: a good frame arrived; its ack fields
                                               follow
``far_ack_valid``, ``far_nak``           1     the frame's ack valid and nak bits
``far_ack_seq``                          9     the frame's acknowledged sequence number
``far_credit_valid``                     1     pulse: an INIT or sequenced frame was
                                               accepted; its credit fields follow
``far_credit_req``, ``_snp``, ``_rsp``,  5     the frame's credit fields
``_dat``
``rx_init_done``                         1     level: the partner's advertisement is
                                               complete
======================================== ===== ==============================================

Transmit side back to the receive side and link control:

======================================== ===== ==============================================
signal                                   width meaning
======================================== ===== ==============================================
``tx_ack_paid``                          1     pulse: a frame left at edge 4 carrying
                                               ``tx_ack_paid_seq``
``tx_ack_paid_seq``                      9     the ack it carried
``tx_nak_paid``                          1     pulse: that frame carried the nak
``tx_init_acked``                        1     level: our INIT frame 4 is acknowledged
``tx_fatal_window``                      1     pulse: fatal event 4
``tx_fatal_timeouts``                    1     pulse: fatal event 5
``tx_replay_start``                      1     pulse: a replay started (nak or timeout)
``tx_timeout``                           1     pulse: the replay timer expired
``tx_replay_active``                     1     level: a replay is running
``tx_lost_add``                          8     flits dropped or discarded this cycle on the
                                               transmit side
======================================== ===== ==============================================

``rx_check`` clears ``rx_ack_owed`` on ``tx_ack_paid`` when the paid ack
equals ``rx_ack_seq`` and no new ack fell due in the same cycle, and clears
``rx_nak_owed`` on ``tx_nak_paid``.

Credit returns (``clb_rx_queue`` and ``clb_tx_pack``):

======================================== ===== ==============================================
signal                                   width meaning
======================================== ===== ==============================================
``ret_count_req``, ``_snp``, ``_rsp``,   8     entries freed and not yet returned
``_dat``
``ret_take``                             1     pulse at transmit edge 3: a new sequenced
                                               frame took credit returns
``ret_take_req``, ``_snp``, ``_rsp``,    5     the amounts it took, at most the count and 31
``_dat``
======================================== ===== ==============================================

Receive check to receive queues, at receive edge 3: the stage-2 frame's slot
data and slot valid bits (``rxq_dat_valid``, ``rxq_ctl_type``,
``rxq_dat_flit``, ``rxq_ctl_flit``), with ``rxq_write`` (the frame is a
sequenced frame with a good header, written speculatively), and
``rxq_accept`` registered at edge 3 (the frame was accepted), used at edge 4
to commit. The queues give ``rx_lost_add`` (entries discarded on entering
FAILED) to the registers.

Clock gate enables (combinational, into ``clb``): ``tx_clock_en`` from the
transmit units, ``rx_clock_en`` and ``queue_clock_en`` from the receive units.

Model checking
--------------

The replay rules and the nak loop were model-checked in Murphi (rumur) before
the RTL of ``clb_replay``, ``clb_tx_frame`` and ``clb_rx_check`` was written.
``make model`` runs both models, checks that each fails with one of the rules
as first written, and runs the reference model's own tests.

``model/link.m`` holds two link ends with a sequence space of 4, a window of
2, two INIT frames, credit fields of one bit, receive queues of two entries,
one network, lossy and corrupting channels of two frames, replay on nak and on
timeout, null and ack-only frames, the four link states and a reset of one
end alone. It checks that flits arrive in order without loss or duplication,
that credits stay within the limits, that a one-end reset ends in FAILED and
never in silent corruption, and that the link progresses once the channels
stop losing frames. It leaves out the 16-cycle null spacing (acks go whenever
allowed), the register port and the CHI side, and the exact cycle timing,
which is the pipeline model's job.

``model/tx_pipeline.m`` holds the transmit pipeline from the arbiter pick to
the edge-4 select, one rule per ``clk`` edge, with a sequence space of 16 and a
window of 8. It checks that the single-port replay RAM is never read and
written on one edge, that every frame sent is either the next new frame or a
replay of exactly what was written for that sequence number, that replays
read only outstanding frames, and that the window is never exceeded.

The models changed these rules, which the sections above now state: an ack
leaves in an ack-only frame while the window is full; an ack during a replay
moves the replay read pointer past what it covers; a sequence gap owes an
ack; an INIT frame acking none of our frames after our INIT frame 4 was
acknowledged is fatal; in INIT the timer runs while the partner's
advertisement is incomplete and replays the INIT frames from 0; replay reads
wait for the pick and packer registers to empty; and the window counts picked
frames. The link model also showed that a side leaving DOWN after a reset
alone can complete INIT from the partner's old INIT replays and take an old
flit, which led to the receive window after DOWN. The model drops every frame
in flight towards a side when it leaves DOWN, and the RTL ignores received
frames for ``REPLAY_TIMEOUT`` cycles instead, which covers the same frames
because ``REPLAY_TIMEOUT`` must exceed a round trip. Two of the rules
above (a gap owes an ack, and the replay skipping acknowledged frames) changed
no result in the models, and are kept because they cost little. The scenarios behind them are written out by ``model/clb_ref.py`` as
``tests/cases/link_*.txt``. The testbench does not replay these files. Its
runs cover the near-full queue, the asymmetric link-up, the different limits,
the corrupted ack on a quiet link and the full window (Inula-CLB
verification). The partner reset on a quiet link and the stale INIT frame
after link-up have no run of their own yet.
