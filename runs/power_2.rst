Power recovery 2: clock drivers sized to their routed load
==========================================================

Release-7 (``release_7.rst``) came to 90.4% of release 1.2's full-load power,
0.12 mW short of the 90% goal. Its Vt recovery had left no LVT cell to swap.
This record holds the third lever: the leaf clock gates and the cluster
buffers each sized to what they drive on the routed block. It was judged on
release-7's routed database before the build took it.

Where the power was
-------------------

On release-7's final database, at TT with its TT SPEF and the full-load
window of ``make power-ratio``, the clock cells drew (internal, then
switching of the nets they drive, in mW):

============================== ===== ======== ========= =====
cells                          count internal switching total
============================== ===== ======== ========= =====
leaf clock gates ICGx5, SLVT   764   1.115    1.142     2.258
cluster buffers BUFx4f, SLVT   220   0.572    1.135     1.708
tree buffers BUFx12f, SLVT     43    0.283    0.611     0.895
tree buffers BUFx16f, SLVT     29    0.279    0.251     0.530
leaf buffers BUFx6f, SLVT      56    0.180    0.228     0.409
hold buffers HB4xp67, RVT      4,052 0.419    0.621     1.039
============================== ===== ======== ========= =====

Every leaf gate is a copy of one size, ICGx5, whatever it drives, and the
flops below it were grouped by place in fours, eights and sixteens: 307 gates
drive 16 flops, 192 drive 8, 140 drive 4 and 144 fewer. The switching column
is mostly the flops' clock pins and the wire, which no size changes. The
internal column is the gate's own, and the kit's Liberty gives an ICGx2 about
0.4 fJ less per output edge than an ICGx5, at the same clock-pin
capacitance (2.35 fF). The cluster buffers drive four leaf cells on average,
whose clock pins are the same at every size of gate.

Trials on release-7's routed block (run power-icg)
---------------------------------------------------

Each trial changed the cells' size in an OpenROAD session on release-7's
final database, without moving them, and timed it again. Power is the whole
block's at TT over the full-load window, against 118.548 mW as it stands (the
SRAMs' share does not change), so the column is the change. Skew and slack
are the functional mode at SS and FF on the hand-off SPEF, by the swap
stage's own measure (earliest and latest flop of ``clk``); slew is the worst
at the sinks of the changed cells. The database already carried release-7's
leaf balance and Vt recovery, and nothing was repaired or balanced again.

=============================================== ======== ============ ============ =========
leaf gates (cluster buffers)                    power mW skew SS / FF setup / hold slew SS
                                                change   ps           ps           ps
=============================================== ======== ============ ============ =========
as built: ICGx5 (BUFx4f)                        0        54.6 / 44.0  20.5 / 9.3   49.9
all ICGx3                                       -0.202   61.5 / 45.1  18.4 / 8.4   69.6
all ICGx2                                       -0.293   71.9 / 46.6  7.0 / 5.8    97.2
up to 4 flops ICGx1, 8 ICGx2, else ICGx3        -0.242   68.8 / 47.0  18.4 / 1.5   113.6
up to 4 flops ICGx2, 8 ICGx3, else ICGx4        -0.148   60.1 / 45.8  21.1 / 7.5   61.3
up to 8 flops ICGx2, else ICGx3                 -0.227   63.2 / 46.6  18.4 / 7.5   69.6
smallest of ICGx2 to x5 within 45 ps            -0.217   59.4 / 46.6  18.4 / 7.5   49.9
smallest of ICGx2 to x5 within 50 ps            -0.234   60.9 / 46.6  18.4 / 7.0   50.0
smallest of ICGx2 to x5 within 55 ps            -0.273   61.7 / 46.6  18.4 / 5.8   54.9
within 50 ps (and BUFx2 to BUFx4f within 50 ps) -0.415   56.6 / 43.9  15.1 / 3.5   50.5
within 50 ps (and BUFx2 to BUFx4f within 40 ps) -0.399   56.3 / 43.8  15.2 / 4.7   50.1
=============================================== ======== ============ ============ =========

A size picked by the number of flops leaves some gates with long nets far
above the clock slew of the build (up to 114 ps at SS), so the size is picked
by the slew it gives. Within 50 ps the leaf gates came to 439 ICGx2, 250
ICGx3, 75 ICGx4 and 19 ICGx5, and the cluster buffers within 50 ps to 109
BUFx2, 51 BUFx3 and 60 BUFx4f. The cluster buffers' step narrowed the skew,
since a smaller buffer ahead of a light group makes that early group later.
Setup and hold fell by 5 ps each before any repair.

The build takes both at 50 ps (``clock_driver_slew_ps`` in
``flow/clb/setup.tcl``). The sizes are chosen in the ECO round of stage 5_3
on the extracted block, ahead of its timing repair, since every size on the
lists is no wider than the one built: the cells stay legal in place, and the
round routes their nets again with the rest of the block. The round then
repairs setup and hold on the new clock, and the swap stage's Vt recovery and
leaf balance run after it as before.

On release-7's routed database, stage 5_3's round with this code, stopped
before its route, sized 783 gates (406 ICGx2, 285 ICGx3, 64 ICGx4, 28 ICGx5)
and 220 cluster buffers (109 BUFx2, 51 BUFx3, 60 BUFx4f), and its repair added
492 cells against 288 in release-7.

That stopped round also showed why release-7's largest pin net had grown from
1.20 to 4.93 fF: the round's hold repair had put a new hold buffer ahead of
the held pin-side cell on the pin nets of 122 inputs, and the legalizer found
room for 28 of them only more than 15 um from their pins, since the port
strips are full. It was not the reroute, as ``release_7.rst`` first said. With
more hold buffers the same would have happened to more ports (66 beyond 15 um
and up to 26 um in the stopped round). The round now keeps the ports' pin
nets out of its repair (``setDoNotTouch`` on each for the repair's length),
and the repair buffers behind the pin-side cell. Stopped at the same point,
the round then added 493 cells, changed no pin net's cells, and left setup at
+28.8 ps and hold at +10.0 ps in the flow's timing, with the new cells' nets
not yet extracted.

Expected from the table: about 0.4 mW off release-7's 24.552 mW, less about
0.05 mW for the extra hold buffers, which would leave full load near 89% of
the baseline.

Outcome
-------

Release 1.3 (run release-8, ``release_8.rst``) came to 24.252 mW at full
load, 89.3% of the baseline, against release-7's 24.552 mW: the clock gates
drew 0.17 mW less and the tree buffers 0.19 mW less, and 205 more hold
buffers drew 0.07 mW more. Idle fell to 1.978 mW. Skew came out at 60.7 ps at
SS and 46.0 ps at FF after the swap stage's leaf balance, and the clock slew
at TT at 37.4 ps.
