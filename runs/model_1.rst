Murphi models
=============

``make model`` (``model/run.sh``) with rumur, 4 threads:

.. code-block:: text

   pass link:  (90 s)
   pass tx_pipeline:  (1 s)
   pass link_broken: fails as it must (invariant "owed ack can leave" failed)
   pass tx_pipeline_broken: fails as it must (... frame packed beyond the window)
   pass test_ref: 7 passed, 0 failed
   pass test_ref --break crc: fails as it must
   pass test_ref --break protocol: fails as it must
   pass tests/cases up to date
   model: all passed

The default run gives the link model one disturbance (a loss or corruption)
after a one-end reset. ``model/run.sh --full`` gives it two and takes about ten
minutes. It passed once (21,800,754 states in 638 s), after the RTL of the
replay, frame and receive-check units had been started from the rules found
until then. The rule changes the models called for are listed in the
specification's model-checking section and in the review table (O1, O3 to
O6).
