Run r34: release 1.3
====================

Run r34 is the release run of release 1.3: ``make signoff THREADS=12`` in a
clean checkout of commit ``f05997c`` with an empty build folder, which built
every stage from synthesis to the hand-off views, then ran ``signoff run
signoff/iti_canceller.toml -j 8 --record`` and the project's own checks.
``f05997c`` adds to ``36bbe79`` only run r33's record and the buffer
account's class of the tree stage's slew buffers, so its flow inputs, RTL,
testbench and committed views are those of ``36bbe79``. The excerpts are in
``runs/r34/``.

Stages
------

Times from the stamps of each stage. A CI run (``.ci/run``, 363 s) ran
beside the threshold-voltage stage and the finishing stage, and the machine
was otherwise idle.

.. code-block:: text

   synth + floorplan + pdn    1 min
   place                      3 min
   cts                        2 min
   global_route               3 min
   route                      8 min
   eco (five rounds)         28 min
   vt                        15 min
   finish and handoff         3 min
   signoff -j 8 --record      8 min
   own checks                 6 min
   total                     77 min

The synthesized netlist and the global-route report are byte for byte run
r33's, and the ECO rounds and the threshold-voltage stage repeated run r33's
to the picosecond (``runs/r33/eco_rounds.txt`` and ``runs/r33/vt.txt``,
equal to this build's). The hand-off manifest, the GDS, both SPEF files and
the placed and routed pictures are byte for byte those of run r33, and the
six committed views equal this build's.

Sign-off
--------

``runs/r34/signoff_summary.txt``: SIGNOFF PASS, 29 checks passed; not
applicable: ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record``
(written by this run, equal to the committed ``runs/signoff.csv``).
``rebuilt`` passed 6 of 6. ``signoff run --release`` on the same build,
from the same checkout: SIGNOFF PASS, 30 checks passed with ``record``
compared, 17 of 17 items (``runs/r34/release_summary.txt``).

Its figures are run r33's in every item of the sign-off's report but the
simulation's run time: setup +9.5 ps at the slow corner in functional mode
and +5,717 ps in shift mode, hold +41.6 / +24.5 / +15.0 ps at the slow,
typical and fast corner in both modes, 70.89 mW on the workload, 0.84% of IR
drop, 54,170 cells synthesized and 471,693 um of wire.

Own checks
----------

``make -k checks`` passed every check, so ``make signoff`` ended with status
0 (``runs/r34/checks.txt``):

* Clock tree on the final database: 275.8 ps insertion and 46.2 ps skew at
  the slow corner, 192.6 and 48.9 ps at the fast one; at the tree stage
  268.2 / 33.3 and 183.6 / 35.0 ps.
* Stage spread 90.9 ps (E1 +9.5 to E2 +100.4 ps), register fanout 10, SLVT
  3.5% on the final database and 5.9% placed, latency 4 and 5 stages.
* ``make check-shift-timing``: every one of the 5,101 scan flops has setup
  and hold checks at SI and D in shift mode (9 D pins constant, 1 reached by
  the resets alone), and the reset bound reaches all 2,210 scan D pins in
  the resets' fan-out.
* Scan shift on the hand-off and the tree stage's netlists, the four-state
  reset simulation, the read path (no cell east of bank 7, 2 other reader
  and queue cells there, not judged), the clock-gate slew (8.1 to 28.6 ps
  at the typical corner), the views and the queue proof passed.

Not run on this build: ``make checks-faults`` (run on run r33's build, same
scripts and results up to the views) and ``make buffer-account`` (run r33's
account, 14,008 buffers and inverters, stands for the same layout).
