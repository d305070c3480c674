Run r19: release 1.1
====================

Run r19 is the release run of release 1.1: ``make signoff THREADS=12`` in a
clean checkout of commit ``5f77ba9`` with an empty build folder, which built
every stage from synthesis to the hand-off views, then ran ``signoff run
signoff/iti_canceller.toml -j 8 --record`` and the project's own checks.
The excerpts are in ``runs/r19/``.

Stages
------

Each stage's time from the modification times of its stamps. For its first
8 minutes run r18's sign-off at ``-j 8`` and its buffer account ran beside
it, and a CI run (``.ci/run``) from minute 14 to 23. The machine was
otherwise idle.

.. code-block:: text

   synth + floorplan + pdn    1.4 min
   place                      7.3 min
   cts                        3.2 min
   global_route               6.7 min
   route                      7.5 min
   eco (three rounds)        16.5 min
   finish                     1.9 min
   handoff                    2.7 min
   signoff -j 8 --record      9.4 min
   own checks                 5.2 min
   total                     61.9 min

ECO
---

``runs/r19/eco.rpt`` equals run r18's line for line: -16.9 ps of setup,
+5.4 ps of hold and two slew pins before the first round, which added 8
slew buffers, 333 hold buffers and 5 threshold-voltage swaps; +4.8 ps and
+11.8 ps before the second (22 hold buffers), +4.2 ps and +14.3 ps before
the third (5 hold buffers).

Sign-off
--------

``runs/r19/signoff_summary.txt``:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        36 of 36 items passed, 134 s
   PASS  clocks       16 of 16 items passed, 258 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iti_canceller: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of its report: setup +4.2 ps at the slow corner in functional mode
(+149.5 ps typical, +187.9 ps fast) and +5,793 ps in shift mode, TNS 0; hold
+25.6 ps slow, +20.4 ps typical and +8.7 ps fast in both modes; 237.3 ps of
clock latency, 42.2 ps of skew, 26.7 ps of port skew and 57.6 ps of clock
slew at most; 1.24% of IR drop (8.7 mV) and 73.9 mW on the workload (46.6 mW
in the SRAMs, 5.6 mW in the clock tree, 1.2 mW of leakage); 54,349 cells
synthesized, 68,803 placed, 60.7% utilization, 591,968 um of wire, no DRC
marker and no router violation; coverage 100% of lines and branches,
mutants 96.7% and 100% in control. ``runs/signoff.csv`` holds its figures.

``signoff run signoff/iti_canceller.toml -j 4 --release`` on the same build,
with an output folder of its own and after the recording run had written
``runs/signoff.csv``, ended in SIGNOFF PASS too: 30 passed, with the record
check comparing the figures with that file (``runs/r19/release_summary.txt``).

.. code-block:: text

   SIGNOFF PASS iti_canceller: 30 passed; not applicable: frozen, antenna, levels, faults

Project's own checks
--------------------

Every check passed (``make -k checks`` after the sign-off), and ``make
signoff`` exited with status 0:

* ``check-clock-tree`` and ``check-clock-tree-cts`` (``runs/r19/clock_tree.txt``):
  ``clk`` 274.7 / 46.4 ps at the slow corner and 192.4 / 43.8 ps at the fast
  one on the final database, against 350 and 80; 273.2 / 35.9 ps and
  189.6 / 36.3 ps at the tree stage, against 330 and 60.
* ``check-gate-slew`` (``runs/r19/gate_slew.txt``): ``clk`` gates 10.5 to
  26.0 ps and ``ctl_clk`` gates 27.3 to 30.6 ps at the typical corner,
  against 60 ps; 14.2 to 37.5 ps slow and 9.8 to 28.6 ps fast, listed.
* ``check-views``: 59 items, every clock-tree arc equal to its arrival
  within 0.1 ps (``runs/r19/view_arcs.txt``).
* ``check-latency`` 4 cycles from sample to residual and 5 in each tap loop;
  ``check-stage-slack`` a spread of 64.9 ps (``runs/r19/stage_slack.txt``);
  ``check-fanout`` at most 10 sinks; ``check-vt`` 6.3% SLVT on the final
  database and 4.0% placed; ``check-scan`` the eight chains (701 flops in
  each of chains 0 to 6, 187 in chain 7) shifting on the hand-off netlist;
  ``check-reset``.

Against run r18
---------------

Run r19 rebuilt from synthesis what run r18 had built from run r17's routed
database with the same flow. The placed and tree-stage databases are equal
byte for byte. The global-route databases differ in a few internal bytes
of the database file, while their instances, nets, placements and logs are
equal. The ECO logs and final reports are equal line for line, and the two
manifests (``runs/r19/manifest.txt``) give the same checksum for every file,
the GDS and both SPEF files included. The two sign-off reports differ in one
of 94 figures, the time of the RTL simulation (1.6 and 2.0 s).
