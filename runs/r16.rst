Run r16: release 1.0
====================

Run r16 is the release run: ``make signoff THREADS=12`` in a clean checkout
of commit ``df33539`` with an empty build folder, which built every stage
from synthesis to the hand-off views, then ran ``signoff run
signoff/iti_canceller.toml -j 8 --record`` and the project's own checks.
The excerpts are in ``runs/r16/``.

Run r15, a clean ``make signoff THREADS=8`` of ``76958b6``, had been started
beside run r14 and was stopped in detailed routing once run r14 showed that
the committed views were the last open item; run r16 took its place at the
commit that holds them. It has no other record.

Stages
------

Each stage's time from the modification times of its stamps. The run
started at 23:30 beside the last checks of run r14 at 1 to 4 threads, which
slowed detailed routing against run r11 (24 minutes at 12 threads).

.. code-block:: text

   synth + floorplan + pdn    5 min
   place                     21 min
   cts                       12 min
   global_route              29 min
   route                     36 min
   eco (three rounds)        37 min
   finish                     5 min
   handoff                    8 min
   signoff -j 8 --record     24 min
   own checks                9 min
   total                     187 min

ECO
---

``runs/r16/eco.rpt`` equals run r14's line for line: the first round found
setup -3.0 ps, hold +5.2 ps and one slew pin, added 10 buffers on 9 nets,
swapped 18 cells to a faster threshold voltage, swapped the pins of one,
added 39 hold buffers and rerouted 898 nets; the second found setup +1.7 ps
and hold +9.6 ps and added one hold buffer; the third found no violation.
Each detailed route ended with no violation.

Sign-off
--------

``runs/r16/signoff_summary.txt``:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        36 of 36 items passed, 489 s
   PASS  clocks       16 of 16 items passed, 893 s
   PASS  drc          3 of 3 items passed, 1426 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iti_canceller: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of its report: setup +1.7 ps at the slow corner in functional mode
(+143.0 ps typical, +185.4 ps fast) and +5,787 ps in shift mode, TNS 0;
hold +36.8 ps slow, +22.9 ps typical, +10.1 ps fast in both modes; 245.6 ps
of clock latency, 43.9 ps of skew, 28.0 ps of port skew, 57.7 ps of clock
slew at most; 1.24% of IR drop (8.7 mV) and 74.4 mW on the workload (46.6 mW
in the SRAMs, 6.1 mW in the clock tree, 1.2 mW of leakage); 54,349 cells
synthesized, 70,333 placed, 61.1% utilization, 597,365 um of wire, no DRC
marker and no router violation; coverage 100% of lines and branches,
mutants 96.7% and 100% in control. ``runs/signoff.csv`` holds its figures.

``signoff run signoff/iti_canceller.toml -j 4 --release``, started on the
same build once the views were built and run beside the recording run with
an output folder of its own, ended in SIGNOFF PASS too: 30 passed, with the
record check comparing the figures with the ``runs/signoff.csv`` that the
recording run had just written.

.. code-block:: text

   SIGNOFF PASS iti_canceller: 30 passed; not applicable: frozen, antenna, levels, faults

Project's own checks
--------------------

Every check passed (``make -k checks`` after the sign-off):
``check-clock-tree`` 287.0 ps of insertion and 51.3 ps of skew at the slow
corner and 202.9 ps and 44.2 ps at the fast one, against 350 and 80;
``check-clock-tree-cts`` 280.4 / 39.9 ps and 194.0 / 35.0 ps against 330 and
60; ``check-latency`` 4 cycles from sample to residual and 5 in each tap
loop; ``check-stage-slack`` a spread of 76.7 ps; ``check-fanout`` at most 10
sinks; ``check-vt`` 6.2% SLVT on the final database and 4.0% placed;
``check-scan`` the eight chains (701 flops in each of chains 0 to 6, 187 in
chain 7) shifting on the hand-off netlist; ``check-reset``; and
``check-views`` on the built views (55 items, none failed). ``make signoff``
exited with status 0.

Against run r14
---------------

Run r16 rebuilt from synthesis what run r14 had taken on from run r11's
routed stages, with the same flow. The two placed databases are equal byte
for byte, the ECO logs and final reports are equal line for line, the
manifests of the two hand-off folders give the same checksums for the
netlist, the LEF, both Liberty views and both SDC files, the GDS files
differ only in the time stamps of their records and the SPEF files only in
their date line, and the two sign-off reports differ in one of 94 figures,
the time of the RTL simulation (5.8 and 5.9 s). The committed views, made
from run r14, are therefore those of the release run, as the sign-off's
``rebuilt`` check found.
