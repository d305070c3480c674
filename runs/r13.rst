Run r13: ECO in three rounds with strong buffers
================================================

Run r13 took run r11's routed database on with commit ``12a598d``: the ECO's
slew repair may use only buffers of four times the unit drive and more, and
the ECO runs three rounds. It was ``make signoff THREADS=8`` in a clean
checkout of ``12a598d`` whose build folder held a copy of run r11's stages up
to detailed routing, which their stamps kept. The excerpts are in
``runs/r13/``.

ECO
---

.. code-block:: text

   round  before (extracted)                          repair                                   after (round's estimate)
   1      setup -3.0 ps, hold +5.2 ps, 1 slew pin     10 buffers on 9 nets, 3 VT swaps,       setup +0.3 ps, hold +10.0 ps
                                                      1 pin swap, 39 hold buffers
   2      setup -1.7 ps, hold +9.6 ps                 1 VT swap, 1 pin swap, 1 hold buffer    setup +1.0 ps, hold +10.1 ps
   3      setup -3.9 ps, hold +10.1 ps                1 pin swap                              setup +1.0 ps

Every round's detailed route ended with no violation. The net to
``residual_value[29]`` that runs r11 and r12 lost 47.5 and 22.0 ps on is off
the worst list. The final report:

.. code-block:: text

   clock    corner  setup WNS    setup TNS violators   hold WNS     hold TNS violators
   clk      slow         -0.0         -0.0        1       33.4          0.0        0
   clk      fast        189.3          0.0        0       10.1          0.0        0

   -0.0     54  u_core_control.init_tap -> u_datapath.u_variance.v1_square

One endpoint misses by less than 0.05 ps. Each round repaired to between
+0.3 and +1.0 ps on its own estimate, and the extraction after it read 1.0 to
4.9 ps less, since the resized cells' nets keep their old wires only until
the router redraws them. Commit ``dc1c99d`` gives the ECO's setup repair a
margin of 5 ps.

The third round changed no cell and swapped the pins of one. The ECO judged
a cell changed by its master and place only, so it rerouted none of that
cell's nets, and the router, which found 10 violations in its first pass
with no net rerouted, left none. ``dc1c99d`` also compares the nets on each
pin, so that such nets are rerouted. The sign-off's LVS judges whether the
layout still matches the netlist.

Sign-off
--------

``runs/r13/signoff_summary.txt``:

.. code-block:: text

   fail setup/func/SS: -2.6e-05 ns (at least 0), u_core_control.init_tap[31]$_DFF_P_/QN to u_datapath.u_variance.v1_square[147]$_DFF_P_/D; 1 of 11326 endpoints miss, by 2.6e-05 ns in all
   fail pending/slew/func/TT: nothing fails under the pending row iti_canceller:clocks:slew/func/TT: remove the row
   fail pending/slew/shift/TT: nothing fails under the pending row iti_canceller:clocks:slew/shift/TT: remove the row
   SIGNOFF FAIL iti_canceller (not signed off): 26 passed; failed: slack, clocks; open: rebuilt

Setup misses by 0.026 ps on one endpoint. The clock checks failed only on
the checkout's pending rows, whose items pass (57.7 ps of clock slew at
most at the typical corner). Every other check passed, LVS and DRC among
them, and the views were built but not committed. From the sign-off's
figures: hold +36.6 ps slow, +22.9 ps typical and +10.1 ps fast in both
modes, 245.6 ps of clock latency, 43.9 ps of skew, 28.0 ps of port skew,
1.24% of IR drop (8.7 mV), 74.4 mW on the workload, 70,333 cells and 61.1%
utilization.

``make check-clock-tree`` on the final database, from the project's own
checks that follow the sign-off: 287.1 ps of insertion and 51.4 ps of skew at
the slow corner and 202.9 ps and 44.2 ps at the fast one, against 350 and
80. The moved leaves cost 6.2 ps of insertion at the slow corner against
runs r9 and r10 (280.9 ps).
