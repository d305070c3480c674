Run r11: leaf buffers moved to their registers
==============================================

Run r11 was ``make signoff THREADS=12`` from a clean checkout of commit
``2bbed5a`` with an empty build folder. Its only flow change against runs r9
and r10 is the tree step's leaf placement: each leaf buffer more than 10 um
from the middle of its registers moves there with the tree builder's dummy
loads on its net, before the leaf balance (``runs/r9.rst`` gives the cause).
The excerpts are in ``runs/r11/``.

Clock tree
----------

The step moved 19 leaf buffers, 10 of them below the fill buffer's two clock
gates, by up to 72.9 um:

.. code-block:: text

   Leaf buffer clkbuf_4_10_0_u_llr_path.u_fill.g_entry\[1\].entry_clk moved 72.9 um to the middle of its 6 registers
   Leaf buffer clkbuf_4_3_0_u_llr_path.u_fill.g_entry\[1\].entry_clk moved 57.7 um to the middle of its 6 registers
   Leaf buffer clkbuf_4_11__f_u_llr_path.u_fill.g_entry\[0\].entry_clk moved 53.0 um to the middle of its 9 registers
   Leaves moved: 19
   Leaf balance round 0: 110 of 329 leaf nets delayed, latest leaf mean 259.7 ps, target 259.7 ps

The moved leaves' longer feed wires raised the latest leaf mean by 5.0 ps
(254.7 ps in r9), so the leaf balance delayed 110 leaf nets instead of 67.
After the tree:

.. code-block:: text

   clock    corner  sinks      min     mean      max     skew
   clk      slow    4918    231.9    246.2    267.7     35.8
   clk      fast    4918    153.2    167.6    185.4     32.2

   clock    corner  setup WNS    setup TNS violators   hold WNS
   clk      slow         -6.5       -121.7       62       31.3
   clk      fast        216.3          0.0        0        2.0

against 262.8 / 32.4 ps and 184.6 / 37.9 ps in r9, inside the tree-stage
targets of 330 and 60 ps.

On the final database each moved leaf buffer stands within 0.2 um of the middle
of the registers of a moved leaf (``runs/r11/clock_leaves.rpt``), and the
typical-corner probe finds no register clock pin over 60 ps; the worst is
57.7 ps, against 71.46 ps in r9 (``runs/r11/clock_slew_typical.rpt``). The
clock pins of the 23 clock gates on the root net are unchanged at 105 to
192 ps, since the step moves only leaf buffers.

Global route, detailed route and ECO
------------------------------------

Global route ended with no overflow at -5.5 ps of setup and -1.5 ps of hold
at the fast corner on one endpoint. Detailed routing converged to no
violation in 24 minutes. On the extracted routed database the ECO found
setup -3.0 ps on 4 endpoints, hold +5.2 ps and one pin over the slew limit:

.. code-block:: text

   Before the ECO: worst setup slack -3.0 ps, worst hold slack 5.2 ps, 1 pins over the slew limit
   [INFO RSZ-0038] Inserted 10 buffers in 9 nets.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 39 hold buffers.
   ECO: 52 new or resized cells, 103 nets rerouted
   ECO detailed route violations: 0

The final report then showed a setup miss that the ECO had made:

.. code-block:: text

   clock    corner  setup WNS    setup TNS violators   hold WNS
   clk      slow        -47.5        -49.8        3       33.3
   clk      fast        189.3          0.0        0        9.7

   -47.5     24  u_datapath.u_estimate.e2_sum -> u_datapath.u_estimate.residual_value

The worst path ends on ``residual_value[29]``, an output register at the
east edge, fed from the estimate stage 182 um west of it. Before the ECO, a
BUFx10 drove that net alone, and its far pin was the one over the slew
limit. The slew repair split the net with a BUFx2 (``wire36580``) 24 um from
the driver, which left the BUFx2 a 159 um wire of 33.4 fF:

.. code-block:: text

   place17598/Y (BUFx10_ASAP7_75t_SL)                   5.3 fF  14.1 ps   24.0 ps
   wire36580/Y (BUFx2_ASAP7_75t_L)                     33.4 fF 224.0 ps   61.3 ps
   u_datapath.u_estimate.residual_value[29]$_SDFF_PP0_/D        350.5 ps  100.5 ps (wire)

While a round repairs, the nets that it creates have only estimated
parasitics, and the repair read the BUFx2 as enough. Only the extraction
after routing showed the slew and the lost 47.5 ps. Commit ``f7113e5`` runs
the ECO in two rounds, the second on the first's result with its new nets
extracted, so that the second round sees and repairs what the first one
made. Run r12 takes it from this run's routed database.

The sign-off (``runs/r11/signoff_summary.txt``) read the same figures, and
found the clock slew at the typical corner mended:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_datapath.u_estimate.residual_value[29]$_SDFF_PP0_/D 0.3505 ns (at most 0.32)
   fail setup/func/SS: -0.047498 ns (at least 0), u_datapath.u_estimate.e2_sum[164]$_DFF_P_/QN to u_datapath.u_estimate.residual_value[29]$_SDFF_PP0_/D; 3 of 11326 endpoints miss
   fail pending/slew/func/TT: nothing fails under the pending row iti_canceller:clocks:slew/func/TT: remove the row
   fail pending/slew/shift/TT: nothing fails under the pending row iti_canceller:clocks:slew/shift/TT: remove the row
   SIGNOFF FAIL iti_canceller (not signed off): 25 passed; failed: clocks; open: slack, electrical, rebuilt

So the leaf placement of ``2bbed5a`` passes the clock checks in both
modes, and the only misses of this run are the setup and the slew on the
net that its ECO split. The layout is ``runs/r11/final.png``.
