Inula-CLB design review
=======================

The plan was reviewed before design work by readers who had no part in it.
They worked concrete cases through the plan and reported only faults they
could show. A second reading of the plan added five cases, and our own work
on the specification, the Murphi models and the testbench added more. Every
finding is listed below with the test or run that covers it. Runs are named
as the testbench names them (``test=NAME``).

Plan review
-----------

==== ===================================================== ======== ================================================= ===============================
id   failing case                                          severity fix                                               covered by
==== ===================================================== ======== ================================================= ===============================
R1   A full receive queue takes a bad-CRC frame with the   high     speculative write gated by a not-full flag from   ``test=review`` (full queue,
     DAT-valid bit set, or a replayed duplicate. The                registered pointers; assertion that an accepted   bad CRC and duplicate, all
     speculative write lands on the oldest unread entry,            flit never meets a full queue                     128 flits checked out)
     which then leaves corrupted.
R2   A toggle handshake at the register port performs no   high     four-phase level handshake; each reset idles its  ``test=resets`` (each reset in
     access, or an unrequested one, when either end is              own side; ``reg_ack`` masked during core reset;   each cycle of a transfer)
     reset alone.                                                   a held request is performed once after the reset
R3   A bridge reset alone leaves the partner in RUN, and   high     INIT frame kind; INIT in RUN that is not a        ``test=review`` (partner reset
     old frames are accepted after the sequence wraps.              duplicate, an ack outside the window, and         alone, silent partner,
                                                                    repeated timeouts are fatal                       out-of-window ack)
R4   Ten receive-queue macros do not fit in one row of     high     two rows of five; staging macros above the TX     floorplan script and
     the RX half.                                                   logic columns                                     ``make check-floorplan``
R5   4-bit credit returns at one null frame per 16 cycles  medium   5-bit credit fields                               ``test=oneway`` (one-way runs
     starve one-way traffic (15 frames in 16).                                                                        in each direction)
R6   A control staging depth of 4 runs a REQ-only stream   medium   ``CTL_DEPTH`` kept within 6 to 12, the credit     ``test=oneway`` (one control
     at 0.8 flits per cycle.                                        loop derived in the specification                 network at full rate beside
                                                                                                                      DAT)
R7   Mesh router credits survive a core reset or FAILED,   medium   the router's credit state shares ``rst_n``        ``test=linkloss``,
     so the router can hold 16 credits.                             (integration rule); FAILED still accepts and      ``test=resets``
                                                                    drops flits sent against earlier credits
R8   Static IR drop over 3% if each bump is one source     medium   bumps on a 40 um pitch, given as points along     sign-off ``ir`` check on the
     point.                                                         the M9 straps; own M5 and M7 straps over every    routed design
                                                                    macro and M8 at a 5.6 um pitch
==== ===================================================== ======== ================================================= ===============================

Second reading of the plan
--------------------------

==== ===================================================== ======== ================================================= ===============================
id   failing case                                          severity fix                                               covered by
==== ===================================================== ======== ================================================= ===============================
C1   A nearly full queue (127) takes a replayed duplicate  high     the pending write counts towards the not-full     ``test=review`` (127 flits,
     speculatively. The next, accepted frame is blocked             flag only if its frame was accepted, selected by  corrupted frame and acks,
     by the pending count, and the pointer then commits             the registered check result                       back-to-back replay)
     the duplicate's slot: one flit delivered twice and
     one lost.
C2   One side enters RUN before the other has its ack.     high     acks are taken from every good frame in any       ``test=linkup`` (asymmetric
     The other drops every non-INIT frame and never gets            state; a duplicate INIT in RUN is answered with   link-up, lost ack of INIT
     the ack, so it times out to FAILED.                            a fresh ack; a receiver judges kinds by its own   frame 4)
                                                                    receive half only
C3   One bit error in an ack-only frame on a quiet link    high     after an error only sequenced frames are          ``test=idle`` (corrupted
     makes the receiver drop every later ack, and the               refused; acks are taken from every good frame;    ack-only frame on a quiet
     sender times out to FAILED.                                    duplicates are acknowledged again                 link)
C4   The receiver cannot tell when the credit              high     exactly five INIT frames, 0 to 4, with zero       ``test=linkup`` (limits 16 and
     advertisement is complete, so two readings of the              fields where nothing remains; complete when       128 on the two ends),
     plan disagree.                                                 frame 4 is accepted; RUN continues at 5           ``test=credits``
C5   The port budgets have no clock reference, and the     medium   outside registers are taken as clocked at the     sign-off ``timing`` (port
     block's insertion delay uses up the CHI budget.                mean clock arrival of the block's port            budgets from the mean
                                                                    registers; stated in the interface description    arrival, port skew)
                                                                    and the SDC
==== ===================================================== ======== ================================================= ===============================

Our own findings
----------------

==== ===================================================== ======== ================================================= ===============================
id   failing case                                          severity fix                                               covered by
==== ===================================================== ======== ================================================= ===============================
O1   The partner is reset alone after our INIT frames were medium   an INIT frame acking none of our frames after our found by the link model;
     acknowledged but before it sent a sequenced frame. We          INIT frame 4 was acknowledged is fatal event 3    ``test=resets`` (our side
     take its new INIT frames as duplicates, and on a                                                                 restarting)
     quiet link both ends wait.
O2   A flit sent by the mesh without a credit would        low      dropped and counted in ``LOST_FLITS``             ``test=registers``
     overfill the staging.
O3   With both windows full and credit returns pending,    high     an owed ack leaves in an ack-only frame while the found by the link model;
     neither side may send a sequenced null frame, so               window is full                                    ``test=replay`` (256
     neither gets the ack it waits for.                                                                               outstanding)
O4   An ack that arrives during a replay leaves the replay high     the replay read pointer skips frames that the ack found by both models
     reading frames that are already freed and may be               covers, and the replay ends at ``next_seq``
     overwritten.
O5   A replay read on the edge where the packer register   high     replay reads wait until the pick and packer       found by the pipeline model;
     writes its frame collides on the single-port RAM, and          registers are empty; the window counts picked     assertions in ``clb_replay``
     a pick in flight can exceed the window.                        frames
O6   A side whose INIT frames were all acknowledged while  medium   in INIT the timer also runs while the             found by the link model;
     it lacks the partner's advertisement waits forever if          advertisement is incomplete, and a timeout        ``test=linkup``
     that advertisement was lost.                                   replays the INIT frames from 0
O7   A side reset alone leaves DOWN and completes INIT     high     ignore received frames for REPLAY_TIMEOUT cycles  found by the link model;
     from the partner's old INIT replays still on the               after leaving DOWN (``clb_link_ctrl`` drives      ``test=resets`` (old INIT and
     wire, then takes an old flit.                                  ``rx_drain``)                                     sequenced replays after a
                                                                                                                      side reset)
==== ===================================================== ======== ================================================= ===============================

Closure findings
----------------

These came from reading the signed-off block of run signoff-5 and its
records. Each was fixed in the flow or the RTL and rebuilt in the release run.

==== ===================================================== ======== ================================================= ===============================
id   failing case                                          severity fix                                               covered by
==== ===================================================== ======== ================================================= ===============================
F1   With the SRAM clock pins counted, the clock reached   medium   clock cells in SLVT; the clock stage feeds the    ``make measure-check`` on the
     the latest SRAM 362.6 ps after the port at SS, and             SRAM clock buffers that land late from the net    release run (``runs/
     skew was 86.1 ps (limits 350 and 80 ps). Each SRAM             ahead of their cluster buffer, before balance,    release_1.rst``)
     clock buffer drives two macro pins and lands later             hold repair and routing; tree balance picks the
     than a leaf gate.                                              chain and the root's Vt nearest the latest tree
F2   The ECO round rerouted the whole block, and the       medium   open: an incremental round (unchanged cells       ``5_3_eco.changes.rpt`` of the
     reroute alone lost 0.7 ps of hold at FF (run                   locked, only changed nets rerouted) routed clean  release run; ``runs/clock_3.rst``
     signoff-6).                                                    once but stopped with DRT-1231 on the final
                                                                    block, so the round still reroutes on its guides
                                                                    and reports what it changed; extraction runs in
                                                                    a session of its own
F3   After a link loss in full traffic up to four flits    medium   the packer and frame registers are counted when   ``test=linkloss`` and
     taken from the mesh neither left nor were counted,             the link fails, so ``LOST_FLITS`` follows exactly ``test=review``, exact count
     so ``LOST_FLITS`` after a fatal error was not                  from the flits seen at the ports (interface,      after every failure (run
     predictable.                                                   registers)                                        function-3)
F4   Survivors of the second mutant draw that a test can   low      checks on the first frames after ``rst_n``, on    mutants ``--seed 2``, control
     reach (lost reset of ``rx_ack_owed``, ``rx_nak_owed``          nak acks and a nak behind the partner's nak       logic 19 of 20 (run
     timing, flits packed outside RUN).                                                                               function-3)
==== ===================================================== ======== ================================================= ===============================

Port strip review
-----------------

Release 1.1 moves the port registers of the north and south edges into strips
of standard-cell rows beside their pins, and the macros back from the pin
edges (specification, Floorplan). The RTL, the outline and the pins are
unchanged. These rows work through what the move can break; each names the
run or check that covers it.

==== ===================================================== ======== ================================================= ===============================
id   failing case                                          severity fix                                               covered by
==== ===================================================== ======== ================================================= ===============================
S1   Hold at FF between a macro's outputs and a register   medium   none needed in the floorplan: hold repair runs    sign-off ``slack`` (hold, func
     that now sits nearer or further away: the replay row           after the tree at both corners, and the ECO       and shift, FF) on the release
     moved 5.5 um up and the queues and staging macros 6            round repairs it again on the routed block        run (``runs/release_2.rst``)
     um down, so the read data reaches some registers
     sooner. Port inputs now reach their registers over
     a few microns instead of tens.
S2   The clock tree reaches the strips at the far corners  high     tree balance routes each edit of the root chains  ``make measure`` and
     of the die late, and early trees sit in the middle:            before it estimates it (``clock_balance.tcl``);   ``measure-check`` (skew over
     at global route (run strip-2) skew over the flops              the Vt swap stage after the ECO round moves the   flops and SRAM clock pins, SS
     read 84.8 ps against 80, from a balance that took              earliest clock leaves, and the drivers above      and FF) on the release run;
     new delay buffers without wires; routed (release-2,            them, to a slower flavour of the same footprint   ``runs/port_strip_1.rst``,
     part 1) 83.6 ps, and 91.3 ps with the SRAM pins                                                                  ``runs/release_2.rst``
S3   Power rails and taps in the strip: the strips are     medium   the strip rows are ordinary rows with taps at the sign-off ``placement`` (taps),
     full rows at the core edge, and the port slots could           flow's distance; the slot search skips taps and   ``grid`` and ``ir``;
     cover a tap or leave a row without one                         end caps, and legalization keeps them             ``make check-floorplan``
S4   Scan chain order after the move: port registers now   low      the chains are stitched after global placement by ``make scan-sim`` (17 chains
     lie in long thin bands, so a leaf may span a strip             clock leaf, so the strips' registers join the     shifted through) and sign-off
     and a shift path cross it                                      chains of their own leaves; scan_en's tree root   ``slack`` in the shift mode
                                                                    stands at its pin
S5   The receive path's 7-cycle and the transmit path's    medium   none: the cycle counts are the RTL's, and the     sign-off ``bench`` (``test=
     6-cycle latency with the longer internal wires from            longer wires are timed like any other path        latency``, on the RTL and on
     the registers in the strips to the logic                                                                         both netlists) and ``slack``
S6   A port that enters logic without a register (credit   medium   its port buffer stands beside its pin in the      ``make measure`` (pin-net
     returns, ``phy_link_up``, ``scan_en``) keeps a long            strip or the rows at the pin, and the buffer      figure, every port) on the
     pin net: at placement 7 to 14 fF (run strip-1)                 drives the long wire inside the block             release run
S7   The macros moved down in front of the west pins,      medium   the west queue column stands 14 um off the west   ``make check-floorplan``
     which stay where release 1.0 put them                          edge; sign-off's ``frozen`` check holds the pins  (macro edges), sign-off
                                                                    and outline to release 1.0's floorplan            ``frozen``
S8   Where the pins are densest (the control span next to  medium   each legalization after global placement holds    make measure-check (pin-net
     the seam, 0.14 um pitch, 7 port registers a micron)            the cell on each port's pin net where it stands   figure) on the release run;
     each legalization pushes port cells out of the full            (legalize.tcl, held_cells.tcl); the strips cannot make check-floorplan;
     rows: one port buffer ended 13 um from its pin, and            grow, since they and the macros take the core's   runs/port_hold.rst,
     its pin net at 5.155 fF, over the 5 fF limit                   whole height; the floorplan check holds port      runs/release_4.rst
     (release-2)                                                    registers and port buffers
S9   Held cells crowd the strip or break legality: holding high     only the cell on each pin net is held; a held     check_placement after each
     every cell of the port chains (7,634 cells, hold               cell that is off the site grid, in the wrong      legalization, fill's supply
     buffers included) kept the north strip full and                orientation for its row, or overlapping a fixed   check, sign-off placement and
     global routing took a clock trunk 84 um around it              or held cell stays free for that legalization     grid; make measure (skew) on
     (release-3); a hold buffer inserted unflipped into a                                                             the release run;
     flipped row was locked there and fill stopped on its                                                             runs/port_hold.rst
     supply pin
S10  The hand-off tables' port budgets count from another  medium   the port clock, clock and timing model sessions   ``make integrator-check`` on
     register than sign-off's: read before the SPEF,                read the SPEF before the constraints and again    the release run; table in
     ``at_mean_arrival`` picked one 13.3 ps before the              after, as the hand-off constraints do             ``runs/port_hold.rst``
     mean at SS, and CHI input hold at FF read -10.4 ps
==== ===================================================== ======== ================================================= ===============================

ECO 1, release 1.2
------------------

From release 1.2 a frame dropped for a sequence gap is counted in
``SEQ_ERRORS`` only when no nak is outstanding (Inula-CLB specification,
Receive rules, rule 4). The change was read against the cases below before
the ECO was made.

==== ===================================================== ======== ================================================= ===============================
id   failing case                                          severity fix                                               covered by
==== ===================================================== ======== ================================================= ===============================
E1   An episode that a CRC drop opens and a gap continues: medium   a bad frame sets nak_outstanding in the same      ``test=errors`` (episode cases:
     the frames behind the dropped one arrive as gaps, and          check stage as a gap does, and the event register a bad CRC at PHY latencies 2 to
     in release 1.1 each added one to SEQ_ERRORS.                   reads it, so the gap frames behind it are not     5 adds 1 to CRC_ERRORS and 0 to
                                                                    counted; the bad frame adds one to CRC_ERRORS     SEQ_ERRORS)
E2   A nak lost on the link: the episode ends only when    medium   nak_outstanding stays set until the next accept,  ``test=errors`` (a lost frame
     the partner's replay timer runs out, and every frame           so none of those gap frames counts and no second  whose nak and first replay are
     until then is a gap (259 in the bench).                        nak is sent                                       lost: 1 in all, one partner
                                                                                                                      timeout)
E3   A reset of either domain in the middle of an episode: medium   ``rst_n`` clears nak_outstanding and the counter  ``test=errors`` (``reg_rst_n``
     a count kept from before the reset, or an episode              together; ``reg_rst_n`` alone resets neither,     and ``rst_n`` in an episode,
     that outlives it, would count the next loss wrongly.           since both are in the core domain, so the episode with a read in the first cycle
                                                                    and its count go on                               after each)
E4   A counter clear in the same cycle as a counted gap:   low      none: the clear wins, as for every counter since  ``test=errors`` (the loss moved
     the clear and the increment meet in one register.              release 1.0, and the loss is not counted; a count cycle by cycle around the
                                                                    can never exceed one for the episode              clear, never above 1); the
                                                                                                                      exact cycle is listed as not
                                                                                                                      checked
E5   Saturation: with one count an episode, SEQ_ERRORS     low      none: the saturation compare is release 1.1's and sign-off ``rtl`` and ``equiv``
     reaches 0xFFFF only after 65,535 episodes.                     unchanged                                         on the ECO database; not
                                                                                                                      simulated (verification, What
                                                                                                                      is not checked)
E6   Hold at FF on the new gate's paths: the gate adds a   medium   one AND2 in the regular Vt; in the ECO stage's    sign-off ``slack`` on the ECO
     short path from nak_outstanding to the event                   own extraction the path from nak_outstanding      database (both modes, SS, TT
     register, and the nak register's QN gains a load and           through the gate holds by 51.8 ps at FF, and its  and FF); ``eco_timing.rpt`` of
     a new wire.                                                    other loads by 24.2 ps or more                    the ECO stage;
                                                                                                                      ``runs/eco_1.rst``
E7   The gate's nets are routed with every other wire held medium   obstructions are built from each held net's       sign-off ``routing``, ``drc``
     as an obstruction and copied back: a shape drawn               decoded wire (segments with their extensions,     (sampled windows) and ``lvs``
     wrong as an obstruction, or a wire copied wrong,               vias, patches) and its port pins; the copy        on the ECO database;
     leaves a short or a spacing error that the router did          replays the router's wire opcode by opcode        ``eco1.changes.rpt`` (every
     not see.                                                                                                         other net's wire identical to
                                                                                                                      release 1.1's)
==== ===================================================== ======== ================================================= ===============================

Power recovery, release 1.3
---------------------------

Release 1.3 draws less power in the clock tree and in the registers: smaller
cluster buffers, leaf groups of the synthesis clock gates that reach further,
and registers and buffers with setup slack moved from LVT to RVT on the
routed block (``runs/power_1.rst``), and the leaf clock gates and cluster
buffers sized to their routed load in the ECO round (``runs/power_2.rst``).
No RTL changed. The cases below were read against those changes before the
release runs.

==== ===================================================== ======== ================================================= ===============================
id   failing case                                          severity fix                                               covered by
==== ===================================================== ======== ================================================= ===============================
P1   A gated register whose enable misses a load: a leaf   high     a clone copies CLK, ENA and SE from its gate, and sign-off ``equiv`` and
     clone of a synthesis gate wired to another enable,             its flops are a subset of that gate's own sinks,  ``gatesim`` (all bench runs on
     or a flop hung on a clone of another gate, drops or            split by place only                               the final netlist); ``make
     repeats a load.                                                                                                  scan-sim``
P2   The gate enables through reset and through the        medium   none needed: the clones take the enable nets that sign-off ``gatesim`` (``test=
     link's mode changes: a clone whose enable settles              synthesis gave, and the gate latches them on the  resets``, ``test=linkloss`` and
     later than its gate's passes a glitch or a lost                low clock phase as before; the clones stand       ``test=review`` on the final
     edge.                                                          within 28 um of their flops                       netlist); sign-off ``slack``
                                                                                                                      (gate enable checks)
P3   Scan shift through the new gates: a clone whose SE    high     the SE pin of every clone is wired as its gate's, ``make scan-sim`` (every chain
     is left low stops the shift in its flops.                      to scan_en                                        flushed on the final database)
P4   Hold at FF where hold buffers went and cells turned   medium   the swap stage keeps hold at its floor while it   sign-off ``slack`` at FF in both
     RVT: slower cells help hold, but the leaf balance              swaps, and the leaf balance now reads the FF      modes; swap stage log
     makes some leaves later, which can cost hold on                arrival as well as the SS one
     paths out of them.
P5   IR drop with the new current map: the tree's drivers  low      none needed: smaller drivers draw less current    sign-off ``ir``
     draw less, but the recovered registers move current            at the same places
     nowhere, so only the total changes.
P6   The idle window's gating: a clone that stays open     medium   the branch gates and the synthesis gates are as   ``make power-ratio`` (gates open
     in idle, or a free leaf that clocks a gated                    before, and the clones follow their gates         in idle, idle at most the
     register, raises idle power.                                                                                     baseline's)
P7   The Vt recovery reads slack from the flow's own       medium   the recovery stops at 18 ps of setup in the       sign-off ``slack`` (at least 10
     extraction, which reads setup about 4 ps better than           flow's extraction, and takes back swaps on any    ps at SS, 1% of the period)
     sign-off's, so a swap could leave sign-off's setup             path below it
     under its floor.
P8   A leaf clock gate or cluster buffer sized too small   medium   each takes the smallest size whose worst sink     sign-off ``clocks`` (clock slew
     in the ECO round: its sinks' clock slew over the               slew stays within 50 ps in every scene on the     at TT); ``make measure`` (skew
     limit, or its flops so late that skew or setup                 extracted block; the round then repairs setup     at SS and FF); sign-off
     suffers.                                                       and hold, and the swap stage balances the leaves  ``slack``
                                                                    by Vt at SS and FF
P9   The ECO round's repair puts a buffer on a port's pin  medium   the ports' pin nets are out of the repair for its ``make measure`` (pin nets, 5 fF);
     net, which the legalizer places far from the pin               length, and it buffers behind the held pin-side   sign-off ``slack`` (hold at FF
     when the port strip is full (release-7: 122 inputs,            cell                                              at every input)
     largest pin net 4.93 fF).
P10  The FF timing model moved to the earliest path: an    low      the FF model is the hold view and the SS model    ``make integrator-check`` at SS
     integrator who times setup at FF from it reads the             the setup view, as the integration notes say;     and FF
     outputs early.                                                 setup at FF has hundreds of ps to spare
==== ===================================================== ======== ================================================= ===============================

In run release-8 (release 1.3) the block passed sign-off's ``equiv`` (6 of
6), ``gatesim`` (24 of 24), ``slack`` (hold +9.4 ps at FF in both modes, setup
+11.1 ps at SS), ``clocks`` (clock slew 37.4 ps at TT) and ``ir`` (2.02% on
VDD, 2.77% on VSS); ``make scan-sim`` shifted all 17 chains (8,227 flops);
``make measure`` read skew 60.7 ps at SS and 46.0 ps at FF and the largest pin
net at 4.037 fF (``reg_clk``; 3.296 fF on a data port); and ``make
integrator-check`` passed at SS and FF with the largest deviation 3.2 and 1.5
ps. ``make power-ratio`` found none of the 783 gates below the branch gates
open in idle, and idle power fell from 2.537 to 1.978 mW
(``runs/release_8.rst``). Rows P1 to P7 were written before run release-7 and
rows P8 to P10 before run release-8.
