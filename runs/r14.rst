Run r14: ECO with a setup margin
================================

Run r14 took run r11's routed database on with commit ``dc1c99d``: the
ECO's setup repair keeps a margin of 5 ps, and a cell whose pins changed
nets has its nets rerouted. It was ``make signoff THREADS=6`` in a clean
checkout of ``76958b6`` (the flow of ``dc1c99d``), whose build folder held
a copy of run r11's stages up to detailed routing, which their stamps kept.
The excerpts are in ``runs/r14/``.

ECO
---

``runs/r14/eco.rpt``:

.. code-block:: text

   round  before (extracted)                          repair                                   after (round's estimate)
   1      setup -3.0 ps, hold +5.2 ps, 1 slew pin     10 buffers on 9 nets, 18 VT swaps,      setup +5.5 ps, hold +10.0 ps
                                                      1 pin swap, 39 hold buffers
   2      setup +1.7 ps, hold +9.6 ps                 1 hold buffer                            hold +10.1 ps
   3      setup +1.7 ps, hold +10.1 ps                none: no violation

Against run r13, the margin made the first round swap 18 cells to a faster
threshold voltage instead of 3, and the extraction after it read +1.7 ps,
3.8 ps under the round's estimate. The second round repaired hold only, and
the third found nothing to repair. Each detailed route ended with no
violation.

The first round rerouted 898 nets for 67 new or resized cells, against 103
nets for 52 cells in run r13. Since ``dc1c99d`` a cell counts as changed
when the net on any of its pins changed, and every net of a changed cell is
rerouted; a hold buffer changes the net on its sink's input pin, so each
sink's other nets, its output and clock nets among them, were rerouted too.
That costs routing time and moves some clock leaf wires, whose effect on
the tree is in the routed tree figures below; rerouting only the nets that
changed would be enough.

The final report (``runs/r14/final_summary.rpt``):

.. code-block:: text

   clock    corner  setup WNS    setup TNS violators   hold WNS     hold TNS violators
   clk      slow          1.7          0.0        0       33.4          0.0        0
   clk      fast        189.2          0.0        0       10.1          0.0        0

      1.7     53  u_core_control.init_tap -> u_datapath.u_variance.v1_square

70,333 standard cells and 61.1% utilization, as in run r13.

Sign-off
--------

The first sign-off, ``make signoff`` at ``76958b6``, found setup met and
failed only on the pending row for setup, whose item now passes, and held
the committed views open. It was stopped after 26 of its groups with the
stop of run r15, which had been started from the same shell and shared its
process group; DRC, the mutants and the project's own checks had not
finished. Commit ``df33539`` then committed this run's views with
``make handoff-commit`` and emptied the pending list, and
``signoff run signoff/iti_canceller.toml -j 3`` in the same checkout, moved
to ``df33539``, read the same database (``runs/r14/signoff_summary.txt``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        36 of 36 items passed, 811 s
   PASS  clocks       16 of 16 items passed, 1598 s
   PASS  drc          3 of 3 items passed, 3454 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iti_canceller: 30 passed; not applicable: frozen, antenna, levels, faults

It ran without ``--record``; its figures lie within 2% of run r10's in
``runs/signoff.csv``. From its report: setup +1.7 ps at the slow corner in
functional mode and +5,787 ps in shift mode; hold +36.8 ps slow, +22.9 ps
typical and +10.1 ps fast in both modes; 245.6 ps of clock latency, 43.9 ps
of skew, 28.0 ps of port skew and 57.7 ps of clock slew at most; 1.24% of IR
drop (8.7 mV) and 74.4 mW on the workload; 70,333 cells and 61.1%
utilization; no DRC marker and no router violation.
``signoff run signoff/iti_canceller.toml -j 3 --release`` on the same
database and commit also ended in SIGNOFF PASS (30 passed, the same four not
applicable). Run r16, the clean release run of ``df33539``, is the one whose
figures are recorded.

``make checks`` on this database, from ``df33539``: every check passed.
``make check-clock-tree`` read 287.0 ps of insertion and 51.3 ps of skew at
the slow corner and 202.9 ps and 44.2 ps at the fast one, and the tree
stage's database 280.4 / 39.9 ps and 194.0 / 35.0 ps against 330 / 60. The
ECO's rerouted clock nets moved the routed tree by 0.1 ps against run r13.
``scripts/clock_arrivals.tcl``, a probe added with this record, lists the
register arrivals that the integration notes compare with the views'
clock-tree arcs (``runs/r14/clock_arrivals.rpt``).
