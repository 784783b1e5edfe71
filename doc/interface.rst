Inula-CLB interface
===================

This is what the mesh, the PHY and software see of the bridge. It is written
so that a testbench can be built from it alone, together with the frame
format and link protocol of the Inula-CLB specification.

Ports
-----

Every ``chi_`` and ``phy_`` signal is sampled and driven on the rising edge of
``clk``. The ``reg_`` signals belong to ``reg_clk``. In the CHI names, ``rx``
channels carry flits from the mesh into the bridge and ``tx`` channels carry
flits out to the mesh, as seen from the bridge.

========================= ===== ====== ===================================================
port                      width dir    meaning
========================= ===== ====== ===================================================
``clk``                   1     in     core clock, 1.0 GHz
``rst_n``                 1     in     core reset, active low, asynchronous assertion
``chi_rxreq_flitv``       1     in     REQ flit from the mesh is valid
``chi_rxreq_flit``        128   in     REQ flit
``chi_rxreq_lcrdv``       1     out    one REQ credit granted to the mesh
``chi_rxsnp_flitv``       1     in     SNP flit from the mesh is valid
``chi_rxsnp_flit``        96    in     SNP flit
``chi_rxsnp_lcrdv``       1     out    one SNP credit granted to the mesh
``chi_rxrsp_flitv``       1     in     RSP flit from the mesh is valid
``chi_rxrsp_flit``        64    in     RSP flit
``chi_rxrsp_lcrdv``       1     out    one RSP credit granted to the mesh
``chi_rxdat_flitv``       1     in     DAT flit from the mesh is valid
``chi_rxdat_flit``        320   in     DAT flit (256 bits of data)
``chi_rxdat_lcrdv``       1     out    one DAT credit granted to the mesh
``chi_txreq_flitv``       1     out    REQ flit to the mesh is valid
``chi_txreq_flit``        128   out    REQ flit
``chi_txreq_lcrdv``       1     in     one REQ credit granted by the mesh
``chi_txsnp_flitv``       1     out    SNP flit to the mesh is valid
``chi_txsnp_flit``        96    out    SNP flit
``chi_txsnp_lcrdv``       1     in     one SNP credit granted by the mesh
``chi_txrsp_flitv``       1     out    RSP flit to the mesh is valid
``chi_txrsp_flit``        64    out    RSP flit
``chi_txrsp_lcrdv``       1     in     one RSP credit granted by the mesh
``chi_txdat_flitv``       1     out    DAT flit to the mesh is valid
``chi_txdat_flit``        320   out    DAT flit
``chi_txdat_lcrdv``       1     in     one DAT credit granted by the mesh
``phy_tx_valid``          1     out    ``phy_tx_data`` holds a frame
``phy_tx_data``           512   out    transmit frame
``phy_rx_valid``          1     in     ``phy_rx_data`` holds a frame
``phy_rx_data``           512   in     receive frame
``phy_link_up``           1     in     the PHY is trained
``reg_clk``               1     in     register port clock, 100 MHz, asynchronous
``reg_rst_n``             1     in     register port reset, active low
``reg_req``               1     in     access request, held until ``reg_ack`` rises
``reg_we``                1     in     1 write, 0 read
``reg_addr``              8     in     register address (word index)
``reg_wdata``             32    in     write data
``reg_ack``               1     out    access done; ``reg_rdata`` valid while high
``reg_rdata``             32    out    read data
``scan_en``               1     in     scan shift enable
``test_mode``             1     in     test mode: reset synchronizers bypassed
``scan_in``               17    in     scan chain inputs (chains 0 to 15 on ``clk``, chain 16 on ``reg_clk``)
``scan_out``              17    out    scan chain outputs
========================= ===== ====== ===================================================

Functional inputs must hold ``scan_en`` and ``test_mode`` low.

CHI channels
~~~~~~~~~~~~

Each channel follows the CHI link-layer credit rules. One ``lcrdv`` pulse
grants one credit, a flit is sent only against a credit, and at most 15
credits are outstanding per channel. The bridge grants credits to the mesh
only while the link is in RUN, and never more than its staging can hold (64
DAT flits, ``CTL_DEPTH`` flits of each control channel). The bridge sends a
flit to the mesh only against a credit that the mesh granted, and the mesh
may grant up to 15 per channel.

Outside a core reset, while ``chi_tx<ch>_flitv`` is low,
``chi_tx<ch>_flit`` holds the last flit sent on that channel. The bridge does not look inside flits. A control flit narrower than 128 bits
is carried zero-extended in the frame and cut back to its width on the far
die.

A flit that arrives without a credit granted by the bridge (the mesh broke the
rule), or that arrives while the link is in FAILED against a credit granted
earlier, is dropped and counted in ``LOST_FLITS``.

Integration rules: the mesh router's link-layer credit state for this port
must be reset by ``rst_n``, otherwise credits granted before a core reset
would be counted twice. The bridge leaves reset two ``clk`` cycles after
``rst_n`` rises (its reset synchronizer), so the router must send no flit and
no ``lcrdv`` pulse before the third rising edge of ``clk`` after ``rst_n``
rises. A router that releases its own credit state through a two-stage
synchronizer on the same ``rst_n`` meets this.

PHY
~~~

The bridge sends at most one frame per cycle, with ``phy_tx_valid`` high. It
takes a frame in every cycle in which ``phy_rx_valid`` is high. The PHY must
deliver frames in order, and may corrupt or lose them. ``phy_rx_valid`` is
ignored while the link is DOWN or FAILED, and for ``REPLAY_TIMEOUT`` cycles
after the link leaves DOWN (Inula-CLB specification, link states).

Register port
~~~~~~~~~~~~~

A four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until
``reg_ack`` rises. It then drops ``reg_req``, and the bridge drops
``reg_ack``. A new request may start once ``reg_ack`` is low. ``reg_rdata`` is
valid while ``reg_ack`` is high (zero after a write). While the core is out
of reset, ``reg_ack`` rises within six ``reg_clk`` cycles of ``reg_req``
rising, and falls within five cycles of ``reg_req`` falling.

Registers
---------

``reg_addr`` is a word index. Unmapped addresses read as zero, ignore writes,
and are acknowledged like any other.

======= ================ ====== ============ ===================================================
address name             access reset        fields
======= ================ ====== ============ ===================================================
0x00    CTRL             rw     0x00000000   [0] LINK_ENABLE
0x01    STATUS           ro     --           [1:0] link state (0 DOWN, 1 INIT, 2 RUN,
                                             3 FAILED), [2] ``phy_link_up``, [3] replay
                                             running
0x02    CREDIT_LIMIT     rw     0x80808080   [7:0] REQ, [15:8] SNP, [23:16] RSP,
                                             [31:24] DAT; each 1 to 128
0x03    REPLAY_CTRL      rw     0x00040400   [15:0] REPLAY_TIMEOUT in cycles, at least 64;
                                             [19:16] FAIL_LIMIT, at least 1
0x04    FAIL_CAUSE       ro     0x00000000   [2:0] first fatal event (codes in the
                                             specification's link states)
0x08    CRC_ERRORS       rc     0            [15:0] frames dropped for a bad CRC or kind
0x09    SEQ_ERRORS       rc     0            [15:0] frames dropped for a sequence gap,
                                             counted as below
0x0A    REPLAYS          rc     0            [15:0] replays started
0x0B    TIMEOUTS         rc     0            [15:0] replay timer expiries
0x0C    LOST_FLITS       rc     0            [15:0] flits dropped or discarded
======= ================ ====== ============ ===================================================

Counters saturate at 0xFFFF, and a write of any value to one clears it
("rc"). A CREDIT_LIMIT field written as 0 is stored as 1, and one above 128 as
128. A REPLAY_TIMEOUT below 64 is stored as 64, and a FAIL_LIMIT of 0 as 1.
Reads return the stored values. Bits outside the fields read as zero and
ignore writes.

``SEQ_ERRORS`` counts a frame dropped for a sequence gap only when no nak is
outstanding, that is when the gap opens an error episode (Inula-CLB
specification, receive rules). An error episode ends only when a frame is
accepted. A frame lost on the PHY while no episode is open adds one when the
first frame behind it arrives, however many arrive before its replay, and the
gap frames behind a bad CRC add nothing. A frame lost while an episode is open, including one
opened by a corrupted ack-only frame or duplicate that no replay answers,
adds nothing, gets no nak, and is replayed when the partner's replay timer
expires. This applies from release 1.2.
Releases 1.0 and 1.1 count every frame dropped for a gap.

``LOST_FLITS`` counts every flit that the bridge takes and never delivers. A
flit sent by the mesh without a credit, or in FAILED against an earlier
credit, adds one as it arrives. When the link enters FAILED, the counter
grows by every flit taken from the mesh that has not yet left in a new frame
on ``phy_tx_data`` (whether it sits in a CHI input register, the staging, the
arbiter's pick register, the packer register or the frame register), and by
every flit of a frame accepted from the PHY that has not yet left on
``chi_tx<ch>_flit``. A replayed frame's flits left when it was first sent and
are not counted again. The count is complete two ``clk`` cycles after the link
enters FAILED. So, with the counter cleared while the bridge held no flit, and
once the mesh has sent its last flit, ``LOST_FLITS`` equals the flits that
the mesh sent less those that left on ``phy_tx_data`` in new frames, plus the
flits of accepted frames that never reached the mesh. A frame sampled on
``phy_rx_data`` at a rising edge of ``clk`` is judged only if the link is in
INIT or RUN before that edge and before the next one, so a frame sampled on
the edge that enters FAILED is ignored whole.

Where requests meet
-------------------

=========================================== ==============================================================
requests                                    outcome
=========================================== ==============================================================
REQ, SNP and RSP for the one control slot   round robin among networks with a flit and a far credit, so
                                            a waiting network is served within 3 frames
DAT and a control flit                      independent slots, both go in the same frame
new frames and a replay                     the replay goes first; new frames wait until its last read
a nak and a replay timeout in one cycle     the nak is taken, the replay starts after its named frame,
                                            the timer restarts, and the timeout is not counted
a nak or timeout during a replay            the replay restarts from the new first frame
an owed ack and nak                         both go in the next frame
credit returns and a null frame             a null frame with returns pending is sequenced
register write and a counter event in       the write wins and the event is not counted
one cycle
CREDIT_LIMIT write in INIT or RUN           stored, and never used, because only ``rst_n`` leads to INIT
                                            again and it restores the reset value
REPLAY_TIMEOUT or FAIL_LIMIT write          used from the next cycle; the timer compares against the
                                            live value. A ``REPLAY_TIMEOUT`` at or below the count
                                            already reached expires the timer at once. A
                                            ``FAIL_LIMIT`` at or below the timeouts already counted in
                                            a row makes the next timeout fatal
LINK_ENABLE cleared in INIT or RUN          fatal, the link goes to FAILED
LINK_ENABLE set in FAILED                   no effect, only ``rst_n`` leaves FAILED
a request during a core reset               waits with ``reg_ack`` low, then is performed once
a request during a register-port reset      ``reg_req`` must be low while ``reg_rst_n`` is low. A request
                                            raised in the first ``reg_clk`` cycle after the reset is
                                            served once the front end leaves reset
``reg_rst_n`` during an access              the access may be performed once or not at all, and no
                                            acknowledge is given for it
two resets together                         each side idles, and the link is DOWN afterwards
=========================================== ==============================================================

Port timing
-----------

The port budgets assume that the registers outside the block are clocked at
the mean clock arrival of the block's own port registers, at each corner. The
integrator must balance its clock to that arrival, which the integration
notes give per corner (port clock arrival) from the hand-off's
``port_clock_ss.csv`` and ``port_clock_ff.csv``. Within the block, port
registers must arrive within 50 ps of that mean, which sign-off checks.

=============== ================ ===========================
ports           outside budget   assumed outside logic
=============== ================ ===========================
``phy_*``       400 ps           abutted PHY adapter
``chi_*``       550 ps           router across a channel
``reg_*``       5 ns             register bus
=============== ================ ===========================
