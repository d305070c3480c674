Run r4: clock tree with leaf balance, global route
==================================================

The RTL of commit ``3cc064b`` (53,336 cells, with the register-only gate
enables of the fill skid buffer) was placed with ``make place THREADS=6`` and
taken through the clock tree and global route at 8 threads. The excerpts are in
``runs/r4/``.

Placement and clock tree
------------------------

Placed setup was -17.9 ps at the slow corner, again on the SRAM read through
the aligner. The gating-check miss of run r3 was gone. The leaf balance took
the tree from the skew of r3 to 29 ps, and every port register lay within
16 ps of the mean arrival. Setup after the tree's repairs was -34.4 ps on 20
endpoints.

.. code-block:: text

   clk insertion delay                               355.3      350.0
   clk skew                                           33.2       80.0
   FAIL

The insertion delay missed the 350 ps target at the slow corner. The latest
leaves were the trees below the clock gates (the queue entries and the tap
accumulators), which start after the gate's own delay and reach their
registers through three more levels. The tree builder had matched the
ungated register tree to them with 16 delay buffers, and the balance then
raised every other leaf to the same level.

Global route
------------

The first route had no overflow after ten extra iterations. Setup was
-96.7 ps and hold -43.9 ps, and the repairs reached 0 ps of setup slack on
the incremental route's parasitics. That incremental route could not clear
its own overflow, so the stage routed the repaired design again from the
start, which took the SRAM read data and the bank selects on longer routes.

.. code-block:: text

   -173.8     52  u_llr_path.u_buffer.g_pair.g_group.select_copy -> u_llr_path.u_aligner.llr
   -158.4     12  u_llr_path.u_buffer.g_bank.u_sram.u_ram -> u_llr_path.u_aligner.llr

A select register that drives 18 mux inputs across the aligner had 153 ps of
wire in one stage, and the capture register's clock came 57 ps before the
launch's, 33 ps of which was the 5% derate on each side.

Changes
-------

* The tree builder's delay buffers are removed, and every clock gate moves
  two levels up the tree before the balance (run r5).
* After repair the incremental route is kept if it has no overflow. The
  layer reserves are lowered (M2 0.25, M3 0.2, M4 0.15, M5 to M7 0.1) so that
  the first route needs fewer extra iterations.
* A timing-driven first route (``-critical_nets_percentage 10``) gave the
  same -96.7 ps and was not kept.

Detailed routing was started on this database and stopped, since it started
174 ps short.
