Inula-CLB runs
==============

Every run that decided something is listed here, with a short record of its
own. Timing is at the SS corner (0.63 V, 100 C) with 5% OCV and 30 ps of
setup uncertainty, in the functional mode unless noted. Before the clock tree
the clocks are ideal.

============ ============== ========== ======== ======== ========= ========== ===== ============ ==============================
run          commit         stage      WNS ps   TNS ps   hold ps   overflow   DRC   cell area    record
                                                                                    um2
============ ============== ========== ======== ======== ========= ========== ===== ============ ==============================
place-1      see record     placement  +20.0    0        -16.0     not run    not   5,332        ``place_1.rst``
                                                         (ideal               run
                                                         clocks)
============ ============== ========== ======== ======== ========= ========== ===== ============ ==============================

Function runs (bench and mutants) are recorded in ``function_1.rst``, and
the Murphi models in ``model_1.rst``.

The layout pictures are ``clb_place.png`` and ``clb_place_small.png``. They are
made by ``scripts/layout_picture.py`` from the placed database's DEF.
