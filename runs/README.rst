Inula-CLB runs
==============

Every run that decided something is listed here, with a short record of its
own. Timing is at the SS corner (0.63 V, 100 C) with 5% OCV and 30 ps of
setup uncertainty, in the functional mode unless noted. Before the clock tree
the clocks are ideal.

============ ============== ============ ======== ======== ========= ========== ======== ========== ==================
run          commit         stage        WNS ps   TNS ps   hold ps   overflow   DRC      cell area  record
                                                                                         um2
============ ============== ============ ======== ======== ========= ========== ======== ========== ==================
place-1      93c5f07        placement    +20.0    0        -16.0     not run    not run  5,332      ``place_1.rst``
                                                           (ideal
                                                           clocks)
cts-1        9bf0571        clock tree   +4.6     0        +5.2      not run    not run  6,014      ``cts_1.rst``
route-1      93e1787        routed,      +4.5     0        -13.2     0          0        6,073      ``route_1.rst``
                            extracted
signoff-1    851a91c        final, GDS   met      0        met       0          0        6,089      ``signoff_1.rst``
signoff-2    fd8d6e5        final, GDS   +23.0    0        +3.4      0          0        6,089      ``signoff_1.rst``
signoff-3    3172e34        clean        +23.0    0        +3.4      0          0        6,089      ``signoff_1.rst``
                            checkout,
                            GDS
clock-2      c079217        global route +0.2 to  0        met       0          not run  see record ``clock_2.rst``
                                         +6.6
signoff-4    76b277d        final, GDS   +3.6     0        +7.9      0          0        6,353      ``signoff_1.rst``
signoff-5    76b277d        final, GDS   +3.6     0        +7.9      0          0        6,353      ``signoff_1.rst``
                            (PASS)
signoff-6    016e121        final, GDS   +21.1    0        -0.7      0          0        6,348      ``signoff_1.rst``
                            (hold FAIL,
                            not kept)
signoff-7    d68ad94        routed, ECO  -        -        -         0          not run  -          ``clock_3.rst``
                            stopped
                            (DRT-1231)
release-1    cd301d5        clean        +15.0    0        +4.2      0          0        6,336      ``release_1.rst``
                            clone, GDS
                            (PASS)
rebuild-1.0  8d9fe28        global route +20.2    0        +10.0     0          not run  see record ``port_strip_1.rst``
                            (estimates)
strip-1      uncommitted    global route +17.6    0        +10.1     0          not run  see record ``port_strip_1.rst``
strip-2      uncommitted    global route +0.2     0        +10.0     0          not run  see record ``port_strip_1.rst``
strip-3      44a3ded        global route +1.8     0        +10.0     0          not run  see record ``port_strip_1.rst``
release-2    31b3746        clean        +21.9    0        +8.2      0          0        6,369      ``release_2.rst``
                            clone, GDS
                            (PASS; own
                            pin-net
                            check MISS)
port-hold-1  7b65245        global route +0.3     0        +10.0     0          not run  see record ``port_hold.rst``
release-3    7b65245        clean        -        -        -         0          not run  -          ``port_hold.rst``
                            clone,
                            stopped at
                            fill
port-hold-2  bec2c6b        global route +0.2     0        +10.0     0          not run  see record ``port_hold.rst``
release-4    bec2c6b        clean        +18.8    0        +3.6      0          0        6,329      ``release_4.rst``
                            clone, GDS
                            (PASS; own
                            checks pass)
eco1-1       uncommitted    ECO route    -        -        -         -          not run  -          ``eco_1.rst``
                            stopped
                            (whole block
                            rerouted)
eco1-2       uncommitted    ECO, GDS     +18.8    0        +3.6      0          0        6,329      ``eco_1.rst``
                            (equiv FAIL,
                            empty patch)
eco1-3       3988f63        ECO, GDS     +18.8    0        +3.6      0          0        6,329      ``eco_1.rst``
                            (logic and
                            own checks
                            PASS)
release-5    3988f63        clean        +18.8    0        +3.6      0          0        6,329      ``release_5.rst``
                            clone, GDS,
                            ECO 1
power-base   24c8eef        routed,      -        -        -         -          -        -          ``power_1.rst``
                            power only
power-t1     uncommitted    clock tree   +0.8     -        +7.7      not run    not run  see record ``power_1.rst``
power-t1b    uncommitted    clock tree   +0.6     -        +5.7      not run    not run  see record ``power_1.rst``
power-t2     uncommitted    clock tree   +7.0     -        +9.2      not run    not run  see record ``power_1.rst``
power-t3     uncommitted    clock tree   -1.8     -        +2.6      not run    not run  see record ``power_1.rst``
power-t4     uncommitted    clock tree   -1.0     -        +6.5      not run    not run  see record ``power_1.rst``
power-vt     uncommitted    swap stage   +15.7    -        +9.8      0          0        see record ``power_1.rst``
                            on release
                            1.1's block
eco-round-1  uncommitted    ECO round    +10.3    0        +6.3      0          0        see record ``eco_round.rst``
                            on release
                            1.1's block
detour-1     uncommitted    global route +2.6     0        +10.0     0          not run  see record ``clock_detour.rst``
                            on release
                            1.1's block
power-vt2    uncommitted    swap stage   +4.4     -        +9.3      0          0        see record ``power_1.rst``
                            on release-7
                            (stopped)
power-wb1    795fe86        routed; ECO  -96.4    -        -30.2     0          0        see record ``release_7.rst``
                            round
                            stopped
                            (memory)
release-6    f7f67e3        clean clone, -        -        -         -          not run  -          ``release_7.rst``
                            stopped at
                            global route
release-7    e771802        clean        +15.6    0        +10.2     0          0        6,231      ``release_7.rst``
                            clone, GDS
                            (PASS; own
                            power and
                            integrator
                            checks
                            MISS)
power-icg    uncommitted    sizes on     +7.0 to  -        +1.5 to   0          0        see record ``power_2.rst``
                            release-7's  +21.1             +9.3
                            final block
eco-trial    uncommitted    ECO round    +17.5    -        +9.6      0          0        see record ``power_2.rst``,
                            and swap on                                                             ``release_8.rst``
                            release-7's
                            5_2 block
release-8    c8e8f4b,       clean clone, +11.1    0        +9.4      0          0        6,219      ``release_8.rst``
             f43a7ec        GDS (PASS;
                            swap stage
                            stopped at
                            c8e8f4b)
cts-probe    uncommitted    clock tree   -        -        -         -          not run  -          ``release_8.rst``
                            on
                            release-8's
                            placed
                            block
                            (stopped)
leaf-count   24d9445        placement,   -        -        -         not run    not run  5,758      ``release_8.rst``
                            fresh build,
                            leaves
                            counted
drc-before   4b8b265        final, GDS   -        -        -         -          V7.AUX.1 -          ``drc_1.rst``
                            rebuilt in                                          14; M1
                            a build                                             13,548,
                            folder (drc                                         M3 2,003
                            only, seed                                          short
                            43)                                                 edges
drc-fix      f611b35        final, GDS   +10.4    0        +9.6      0          M1 short 6,218      ``drc_1.rst``
                            (OPEN)                                              edges
                                                                                13,647
                                                                                open
============ ============== ============ ======== ======== ========= ========== ======== ========== ==================

Timing in the cts-1 and route-1 rows is the flow's own (placement estimates,
and OpenROAD's extraction), in both modes at both corners. The signoff-1 row
is the ``slack`` check of ``signoff run``, with its own extraction.

Function runs (bench and mutants) are recorded in ``function_1.rst``,
``function_2.rst`` and ``function_3.rst`` (exact ``LOST_FLITS``, run
function-3 on commit c48de61's RTL), and the Murphi models in ``model_1.rst``.
The integrator's reading of the hand-off views is in ``integration_1.rst``
(run integration-1, on the signoff-6 database) and ``integration_2.rst`` (run
integration-2, release 1.0's block taken apart port by port). The port strips
of release 1.1 were judged at placement and global route in
``port_strip_1.rst`` (runs rebuild-1.0 and strip-1 to strip-3), and the port
cells held in place in ``port_hold.rst`` (runs port-hold-1, release-3 and
port-hold-2). ECO 1 of release 1.2 is recorded in ``eco_1.rst`` (runs eco1-1
to eco1-3, in the working build) and its release run in ``release_5.rst``.
The power recovery's baseline, plan and trials are in ``power_1.rst`` (runs
power-base, power-t1 to power-t4, power-vt and power-vt2), the ECO round that routes
only its own nets in ``eco_round.rst``, the clock-net detour at global route
in ``clock_detour.rst``, the integrator check in the shift mode in
``integration_3.rst`` (run integration-3, on release 1.2's database), and the
release 1.3 candidate in ``release_7.rst`` (runs power-wb1, release-6 and
release-7). The clock drivers' sizing is in ``power_2.rst`` (runs power-icg
and eco-trial), the FF timing model as a hold view in ``integration_4.rst``
(run integration-4, on release-7's hand-off views), and release 1.3 in
``release_8.rst`` (runs release-8, cts-probe and leaf-count). The layout faults that sign-off's sampled DRC
and the kit's deck left out, and their fixes, are in ``drc_1.rst`` (runs
drc-before and drc-fix). The power-t rows give the clock-tree stage's own timing on
placement estimates, and the power-vt, eco-round-1 and detour-1 rows the
flow's own extraction.

The layout pictures are ``clb_place.png`` and ``clb_place_small.png`` (placed)
and ``clb_route.png`` and ``clb_route_small.png`` (routed, M6 and M7 only),
made by ``scripts/layout_picture.py`` from the database's DEF of a release
1.0 build, and ``clb_floorplan.png`` (macros labelled, cells by half, no
wires), made by ``make floorplan-picture`` from the final DEF of run
release-5's ECO database.
