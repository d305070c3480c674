Run r33: release candidate of release 1.3
=========================================

Run r33 is ``make signoff THREADS=12`` in a clean checkout of commit
``a56efe0`` with an empty build folder. It built every stage from synthesis
to the hand-off views in 58 minutes, then ran ``signoff run
signoff/iti_canceller.toml -j 8 --record`` and the project's own checks, 92
minutes in all, on an otherwise idle machine apart from the short runs of
run r32's diagnosis. The excerpts are in ``runs/r33/``.

.. code-block:: text

   synth + floorplan + pdn    1 min
   place                      3 min
   cts                        2 min
   global_route               3 min
   route                      8 min
   eco (five rounds)         25 min
   vt                        12 min
   finish and handoff         4 min
   signoff -j 8 --record     13 min
   own checks                21 min

Every stage up to the ECO repeated runs r31 and r32, and the ECO's rounds
repeated run r32's (``runs/r33/eco_rounds.txt``). The threshold-voltage
stage passed its closing test: setup 5.1 to 9.5 ps, hold 15.0 ps
(``runs/r33/vt.txt``).

Sign-off
--------

``runs/r33/signoff_summary.txt``: 28 checks passed and ``rebuilt`` failed,
because the committed views were still release 1.2.1's (5 of the 6 differ,
the LEF is equal). Its figures: setup +9.5 ps at the slow corner in
functional mode (+154.2 ps typical, +209.4 ps fast) and +5,717 ps in shift
mode; hold +41.6 ps slow, +24.5 ps typical and +15.0 ps fast in both modes,
now with every scan flop behind a clock gate timed in shift mode; 248.3 ps
of clock latency, 45.7 ps of skew, 14.7 ps of port skew, 40.7 ps of clock
slew; 0.84% of IR drop (5.9 mV) and 70.89 mW on the workload (46.58 mW in
the SRAMs, 4.65 mW clock, 6.13 mW sequential, 13.54 mW combinational, 1.10
mW leakage); 54,170 cells synthesized, 61,025 placed, 59.1% utilization,
471,693 um of wire, no DRC or router violation. Commit ``36bbe79`` commits
the views and netlist of this build and its recorded figures.

Own checks
----------

Every own check passed but one:

* Clock tree on the final database: 275.8 ps insertion and 46.2 ps skew at
  the slow corner, 192.6 and 48.9 ps at the fast one (limits 350 and 80); at
  the tree stage 268.2 / 33.3 and 183.6 / 35.0 ps (limits 330 and 60).
* Stage spread 90.9 ps (limit 100), SLVT 3.5% on the final database and
  5.9% placed (limit 32%), register fanout, latency, read path (no cell
  east of bank 7), scan shift at the tree stage and on the hand-off netlist,
  the four-state reset simulation, the clock-gate slew, the views and the
  queue proof passed.
* ``make check-shift-timing`` failed:

  .. code-block:: text

     D setup        5091        9        1
     FAIL D setup: 1 of 5101 scan flops have no setup check, e.g. u_core_control.ctl_rst_last$_DFF_P_/D

  The register that keeps the control reset's last value takes, in shift
  mode, the reset straight from ``ctl_rst_n``, so only the 7 ns reset bound
  times its D pin, which the check had not counted. Commit ``36bbe79``
  counts such a pin apart. On this build the check then passes (5,091 D
  pins timed, 9 on tie cells, 1 reached by the resets alone, the reset bound
  on all 2,210 scan D pins in the resets' fan-out), and its fault case still
  fails as it must.

``signoff run --release`` on this build, from a checkout of ``36bbe79``, is
recorded below. The clean release run is run r34, of ``f05997c``.
