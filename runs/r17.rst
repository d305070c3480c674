Run r17: clock gates on drivers of their own
============================================

Run r17 was ``make handoff THREADS=12`` of commit ``2571d72`` in an empty
build folder, from synthesis to the hand-off views, and then ``signoff run``
on its build with the checks and views of ``532c1f0``. It passed, but with
+4.6 ps of hold at the fast corner, under the aim of +5 ps, so run r18 took
its routed database on through a new ECO. The excerpts are in
``runs/r17/``.

Clock gates
-----------

In release 1.0 the tree step took every clock gate two levels up the tree,
onto the root net, to start the gated trees earlier. We first read the
gates and their registers on the tree stage's database of the 1.0 flow
(``scripts/clock_gates.tcl`` at the typical corner, estimated parasitics,
``runs/r17/clock_gates_r16_cts_typical.txt``). The 23 gates of ``clk`` sat
on ``clknet_0_clk``, 25 loads spread over 148 um, at 98.7 to 164.8 ps of
slew, and the RC of that net put their clock 26 to 52 ps behind the root
buffer's output. The move had also left the tree builder's own tree above
the gates behind it: eight BUFx16f and a dummy load that drove nothing.

We compared three trees on the same placed database at the tree stage. The
second was the tree builder's own tree above the gates, kept as built
(``runs/r17/clock_gates_trial_builder_tree_typical.txt``). Its leaves follow
its H-tree rather than the gates. One leaf fed the fill buffer's gates and
two queue gates 74 um apart, so the fill buffer's trees came 22 ps later,
and the leaf balance then delayed 625 leaf nets to a latest leaf mean of
291.6 ps. The third is the one taken: the tree above the gates is removed,
the gates of each clock are grouped within 20 um, and each group gets a
BUFx16f at its middle, fed from the root net. A group within 25 um of the
root buffer stays on the root net, which keeps the twelve ``ctl_clk`` gates
there.

.. list-table:: Tree stage, ``clk`` (typical corner for the gates, slow corner for the tree, estimated parasitics)
   :header-rows: 1

   * - tree above the gates
     - gate clock slew (ps)
     - gate clock arrival (ps)
     - latest leaf mean (ps)
     - leaf nets delayed
     - insertion / skew, slow (ps)
   * - gates on the root net (release 1.0)
     - 98.7 to 164.8
     - 102.6 to 128.5
     - 259.7
     - 113
     - 267.7 / 35.8
   * - tree builder's tree kept (trial)
     - 10.9 to 26.5
     - 117.6 to 132.3
     - 291.6
     - 625
     - 298.2 / 34.7
   * - one driver per group (run r17)
     - 10.4 to 24.6
     - 106.5 to 114.3
     - 256.5
     - 130
     - 262.9 / 32.1

The drivers give each gate a short net from a strong cell, and the root net
now carries four loads (54.7 ps at the farthest, estimated). Against the
crowded root net, the gates' clock arrives up to 14.3 ps earlier, and at
most 3.9 ps later (the fill buffer's two gates, nearest the root), so the
gated trees gain rather than lose, and the tree's insertion and the leaf
balance come out slightly below release 1.0's. ``ctl_clk`` reads 239.2 / 32.9 ps at
the slow corner, against 241.3 / 35.0 ps before (``runs/r17/cts_clocks.rpt``,
with the tree stage's slack in ``runs/r17/cts_timing.rpt``).

On the final database (``make check-gate-slew``,
``runs/r17/gate_slew.rpt``, extracted parasitics) the clock-gate clock pins
see:

.. code-block:: text

   corner    clk (23 gates)    ctl_clk (12 gates)
   typical   10.5 to 26.0 ps   27.2 to 30.7 ps    judged, limit 60 ps
   slow      14.2 to 31.3 ps   35.0 to 37.5 ps    listed
   fast       9.8 to 24.5 ps   24.3 to 28.8 ps    listed

Hold repair at the tree stage
-----------------------------

The tree stage's hold repair, with its 15 ps margin, behaves differently on
the new tree. In release 1.0 it started from 3,593 endpoints and -27.2 ps,
stopped with RSZ-0064 and kept 5 buffers, which left hold to the later
stages. Here it started from 3,347 endpoints and -28.4 ps, reached the margin
and kept 3,972 buffers, and global route added 506 more. The totals are in
the buffer account below: the final database holds 21,263 buffers and
inverters of 68,477 cells, against 23,119 of 70,333 in run r16.

ECO and final timing
--------------------

Global route ended with no overflow at -6.2 ps of setup and +5.4 ps of hold
at the fast corner. Detailed routing converged to no violation. The ECO
found setup -16.9 ps, hold +5.4 ps and two pins over the slew limit on the
extracted routed database. Its first round added 8 slew buffers, swapped 5
cells to a faster threshold voltage and added 33 hold buffers (46 cells,
618 nets rerouted). The second found +5.1 ps and +9.5 ps and added one hold
buffer, and the third found no violation. The final report
(``runs/r17/final_timing.rpt``) gives +5.1 ps of setup at the slow corner,
on the aligner to queue paths, and +10.0 ps of hold at the fast corner.

Clock-tree arcs of the views
----------------------------

``scripts/view_arcs.tcl`` showed what ``write_timing_model`` measures. Its
min arc is the earliest arrival of the min analysis at the register and
SRAM clock pins, its max arc the latest of the max analysis, without the
constraints' derates and with an ideal edge at the clock port. The clock
gates' pins are not among them. The gap to release 1.0's figures came from
the probe those figures were read with (``scripts/clock_arrivals.tcl``),
which adds the constraints' BUFx2 port driver (25 to 27 ps, and about 10 ps
more in the slower tree that its edge gives) and reads the max analysis
only, whose earliest arrival lies 19.5 ps after the min analysis's. On the
final database every arc equals its arrival within 0.1 ps
(``runs/r17/view_arcs.txt``):

.. code-block:: text

   slow_tree_clk:     min rise 180.9, min fall 190.5, max rise 238.0, max fall 252.4 ps
   slow_tree_ctl_clk: min rise 154.7, min fall 172.9, max rise 200.9, max fall 213.1 ps
   fast_tree_clk:     min rise 125.0, min fall 130.9, max rise 176.6, max fall 193.3 ps
   fast_tree_ctl_clk: min rise 111.4, min fall 119.1, max rise 134.1, max fall 142.8 ps

Buffer account
--------------

``make buffer-account`` on this run's stage databases
(``runs/r17/buffer_account.rpt``) classes every buffer and inverter of the
final database by the step that added it. Power is at the typical corner
with the activity of the bench's workload run, from an RTL and a gate-level
simulation, and counts each SRAM with its Liberty view alone.

.. list-table::
   :header-rows: 1

   * - step and class
     - cells
     - area (um2)
     - power (mW)
   * - synthesis
     - 3,245
     - 150.8
     - 0.438
   * - placement: repair inside timing-driven placement
     - 10,037
     - 849.8
     - 4.210
   * - placement: SRAM read buffers, design and setup repair, port buffers, fanout trees
     - 2,373
     - 384.5
     - 0.696
   * - clock tree: the tree itself
     - 702
     - 192.7
     - 5.574
   * - clock tree: hold repair on scan stitching
     - 3,375
     - 246.0
     - 0.304
   * - clock tree: other hold repair (registers, ports, SRAM pins) and setup repair
     - 764
     - 57.2
     - 0.119
   * - global route: hold repair (253 on scan stitching), design and setup repair
     - 725
     - 64.2
     - 0.083
   * - ECO rounds 1 and 2
     - 42
     - 3.4
     - 0.005
   * - total
     - 21,263
     - 1,948.7
     - 11.429

Half the buffers and 37% of their power come from the repair inside
timing-driven placement. The scan chains' hold buffers are the next class
by count (3,628 cells, 17%) but draw 0.33 mW, and the clock tree draws half
the buffers' power with 3% of their count. We changed nothing for this
account.

Rerun
-----

After the views were built, a ``make handoff-commit`` called once
``flow/report.tcl`` had changed reran the stages from floorplan through
detailed route before it was stopped in the ECO's first extraction. Its
tree-stage database equalled this run's byte for byte. The ECO, finish and
hand-off outputs of this run were kept, and the views were copied into
``handoff/`` by hand. The ECO's log was overwritten, so the ECO figures above
come from the stage's own console lines, and run r18 gives them in full.

Sign-off
--------

``signoff run signoff/iti_canceller.toml -j 8`` on this build
(``runs/r17/signoff_summary.txt``) ended in SIGNOFF PASS with 30 checks.
Setup was +5.1 ps at the slow corner in functional mode, and the clock slew
57.6 ps at most. Hold was +4.6 ps at the fast corner, on the input path from
``fill_tdata[95]`` to the fill buffer's first entry, whose registers are the
latest ``clk`` port registers (+24.6 ps after the mean). The flow's final
report read +10.0 ps there, because its two-corner session places the input
delays' reference differently from the sign-off's one-corner sessions, and
the ECO had repaired hold only to a 10 ps margin. Commit ``60f441c`` gives
the ECO the 15 ps margin of the flow's earlier repairs.
