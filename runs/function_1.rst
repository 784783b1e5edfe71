Testbench and mutants on the full RTL
=====================================

``signoff run signoff/clb.toml --only lock,design,bench,mutants``, as CI runs
it, on the RTL with ``CTL_DEPTH`` = 12.

First bench run
---------------

All 12 runs failed at the same cycle:

.. code-block:: text

   fail run/test=workload: BENCH FAIL cycle 653: no reg_ack for the access to address 02

The register front end waited to see ``reg_req`` low after its reset before
it would take a request. Its reset synchronizer releases two ``reg_clk``
cycles after ``reg_rst_n`` rises, so a request raised in the first cycle
after the reset, and held as the handshake says, was never taken. The front
end now takes a request as soon as it leaves reset, and the interface states
that ``reg_req`` must be low during ``reg_rst_n``.

The bench also found that ``lcrdv`` pulses from the mesh in the two cycles
after ``rst_n`` rises were lost, because the core is still in reset behind its
synchronizer then. The interface now requires the router to send nothing
before the third edge, and the bench's mesh model waits for it.

After both changes every run passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 48 s
   figures: bench_tx_frames_per_cycle=1 bench_rx_frames_per_cycle=1
            bench_tx_latency_cycles=5 bench_rx_latency_cycles=6

Mutants
-------

The first CI run passed the mutant bars with three survivors:

.. code-block:: text

   survivor 15 (all): rtl/clb_chi_egress.sv:97: u_chi_egress.chi_txdat_flit[8] stuck at 1 in 'chi_txdat_flit <= rdata_dat;'
   survivor 95 (control): rtl/clb_replay.sv:149: 'replay_offset <= ack_offset' inverted, in the logic of u_replay.skip
   survivor 101 (control): rtl/clb_replay.sv:143: u_replay.read stuck at 1 as the condition of 'read ? replay_seq + 1'b1 : replay_seq'

Survivor 15 changes a flit output only between flits, which nothing checked.
The interface now says that the flit outputs hold the last flit while
``flitv`` is low, and the bench checks it in every cycle. The next run caught
it. Survivors 95 and 101 sit in the logic that moves the replay read pointer
past frames acknowledged during a replay. Replaying an acknowledged frame is
harmless at the ports (the partner drops it as a duplicate), so the bench
would have to check that no acknowledged frame is sent again. That test is
not written yet, and both stay listed as survivors.

========= =============== ==================
run       bench           mutant survivors
========= =============== ==================
before    0 of 12 runs    not run
after     12 of 12 runs   3 (15, 95, 101)
now       12 of 12 runs   2 (95, 101)
========= =============== ==================
