Run r12: ECO in two rounds
==========================

Run r12 took run r11's routed database on with commit ``f7113e5``, which
runs the ECO in two rounds. It was ``make signoff THREADS=8`` in a clean
checkout of ``f7113e5`` whose build folder held a copy of run r11's stages
up to detailed routing. Those stages' inputs are the same at both commits,
so their stamps kept them, and the ECO, finish, views and sign-off ran anew.
The excerpts are in ``runs/r12/``.

The first round repeated run r11's ECO to the last figure. The second round
read the result extracted:

.. code-block:: text

   Before the ECO: worst setup slack -47.5 ps, worst hold slack 9.7 ps, 1 pins over the slew limit
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO: 3 new or resized cells, 6 nets rerouted
   ECO detailed route violations: 0

Its slew repair split the net behind ``wire36580`` once more, with a second
BUFx2. The round then read the worst path as met, because the two new nets
had no parasitics yet and the resizer fell back on wire-load models
(EST-0027), which give them almost nothing. Extracted after routing, the two
BUFx2 cells each drive about 80 um:

.. code-block:: text

   place17598/Y (BUFx10_ASAP7_75t_SL)                    5.3 fF   14.1 ps   24.0 ps
   wire36580/Y (BUFx2_ASAP7_75t_L)                      16.6 fF  110.5 ps   56.9 ps
   wire36629/Y (BUFx2_ASAP7_75t_L)                      14.0 fF   95.1 ps   67.2 ps
   u_datapath.u_estimate.residual_value[29]$_SDFF_PP0_/D          103.4 ps   15.6 ps (wire)

   clock    corner  setup WNS    setup TNS violators   hold WNS
   clk      slow        -22.0        -25.9        2       33.4
   clk      fast        189.2          0.0        0       10.1

The slew at the register is now within its limit, and setup is 25.5 ps
better than in run r11 but still missed. Commit ``12a598d`` lets the ECO's
slew repair use only buffers of four times the unit drive and more, and
runs a third round. Run r13 takes it from the same routed database.

The sign-off of the run (``runs/r12/signoff_summary.txt``) read the same
setup miss and nothing else: its other failures are pending rows of the
checkout's list whose items now pass (the clock slew at the typical corner
and the slow data slew).

.. code-block:: text

   fail setup/func/SS: -0.021992 ns (at least 0), u_datapath.u_estimate.e2_sum[164]$_DFF_P_/QN to u_datapath.u_estimate.residual_value[29]$_SDFF_PP0_/D; 2 of 11326 endpoints miss
   SIGNOFF FAIL iti_canceller (not signed off): 25 passed; failed: clocks, electrical; open: slack, rebuilt

