Run r27: release 1.2
====================

Run r27 is the release run of release 1.2: ``make signoff THREADS=12`` in a
clean checkout of commit ``335debd`` with an empty build folder, which built
every stage from synthesis to the hand-off views, then ran ``signoff run
signoff/iti_canceller.toml -j 8 --record`` and the project's own checks. The
excerpts are in ``runs/r27/``.

Stages
------

Each stage's time from the modification times of its stamps. Run r26's
sign-off at ``-j 3`` and own checks ran beside it until minute 27, and a CI
run (``.ci/run``) from minute 21 to 28; the machine was otherwise idle.

.. code-block:: text

   synth + floorplan + pdn    1 min
   place                      4 min
   cts                        3 min
   global_route               5 min
   route                      9 min
   eco (five rounds)         24 min
   finish                     2 min
   handoff                    1 min
   signoff -j 8 --record     10 min
   own checks                5 min
   total                     61 min

Every stage repeated run r26's: the placement of run r20's trial l, the
tree, the global route and each ECO round to the picosecond
(``runs/r27/eco_rounds.txt``), and the hand-off manifest, GDS and both SPEF
files included, byte for byte (``runs/r27/manifest.txt``).

Sign-off
--------

``runs/r27/signoff_summary.txt``: SIGNOFF PASS, 29 checks passed; not
applicable: ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record``
(written by this run). ``rebuilt`` passed 6 of 6 against the views of
``335debd``. ``signoff run --release`` on the same build: SIGNOFF PASS, 30 checks passed with ``record`` compared
(``runs/r27/release_summary.txt``).

Figures of its report: setup +2.2 ps at the slow corner in functional mode
(+151.1 ps typical, +205.9 ps fast) and +5,701 ps in shift mode, TNS 0; hold
+30.9 ps slow, +22.0 ps typical and +12.3 ps fast in both modes; 244.8 ps of
clock latency, 42.7 ps of skew, 20.9 ps of port skew and 48.2 ps of clock
slew at most; 0.89% of IR drop (6.2 mV) and 71.21 mW on the workload (46.58 mW
in the SRAMs, 4.69 mW in the clock tree, 1.15 mW of leakage); 54,349 cells
synthesized, 61,252 placed, 59.1% utilization, 470,962 um of wire, no DRC or
router violation; 100% of lines and branches, 96.7% of mutants and 100% in
control.

Own checks
----------

``make -k checks`` passed every check but one, so ``make signoff`` ended
with status 1:

* Clock tree on the final database (``runs/r27/clock_tree.txt``): 273.5 ps of
  insertion and 44.5 ps of skew at the slow corner, 182.3 and 35.0 ps at the
  fast one; at the tree stage 264.6 / 31.7 and 165.5 / 18.1 ps.
* Latency 4 and tap loop 5 cycles; register fanout 10 placed and 8 final;
  SLVT 4.8% placed and 6.3% final; scan shift on the hand-off netlist and on
  the tree stage's netlist, 7 chains of 701 and one of 187; four-state
  reset; read path (none east of bank 7); views 59 of 59.
* Stage balance failed: 128.0 ps of spread against 100 ps
  (``runs/r27/stage_slack.txt``), E2 +130.3 ps and V1 +2.2 ps. It stands in
  ``tb/pending``.
