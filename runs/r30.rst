Run r30: release 1.2.1
======================

Run r30 is the release run of release 1.2.1: ``make signoff THREADS=12`` in
a clean checkout of commit ``96fe2ac`` with an empty build folder, which built
every stage from synthesis to the hand-off views, then ran ``signoff run
signoff/iti_canceller.toml -j 8 --record`` and the project's own checks. The
excerpts are in ``runs/r30/``.

A first release run of ``8171717`` was cut off in its threshold-voltage
stage when the machine was restarted, and its build folder was lost. Its ECO
rounds had repeated run r27's. Commit ``96fe2ac`` adds to ``8171717`` only the
fault case of the threshold-voltage stage's closing test (``make
check-vt-stage-fault``): a hook in ``flow/vt.tcl`` that sources a fault
script when ``VT_FAULT`` is set, the script and its make target.

Stages
------

Each stage's time from the modification times of its stamps. A CI run
(``.ci/run``) ran beside it in its first 12 minutes, and from minute 83 to
111 the fault case of the threshold-voltage stage (one session at 4 threads)
and the workload simulations of the buffer account (below). The machine was
otherwise idle, and routing and the ECO still took longer than in run r27
(19 against 9 minutes, 38 against 24) for the same results.

.. code-block:: text

   synth + floorplan + pdn    3 min
   place                      7 min
   cts                        5 min
   global_route               9 min
   route                     19 min
   eco (five rounds)         38 min
   vt                        21 min
   finish                     3 min
   handoff                    3 min
   signoff -j 8 --record     11 min
   own checks                 8 min
   total                    126 min

Every stage up to the ECO repeated run r27's, each ECO round to the
picosecond (``runs/r30/eco_rounds.txt``, equal to ``runs/r27/eco_rounds.txt``),
and the threshold-voltage stage repeated run r29's (``runs/r30/vt.txt``,
equal to ``runs/r29/vt.txt``). The six committed views and the netlist of
``8171717``, built by run r29, are byte for byte those of this build; the
LEF and both constraint files are also run r27's
(``runs/r30/manifest.txt``).

Sign-off
--------

``runs/r30/signoff_summary.txt``: SIGNOFF PASS, 29 checks passed; not
applicable: ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record``
(written by this run). ``rebuilt`` passed 6 of 6 against the views of
``96fe2ac``. ``signoff run --release`` on the same build: SIGNOFF PASS, 30
checks passed with ``record`` compared (17 of 17 items)
(``runs/r30/release_summary.txt``).

Figures of its report: setup +10.0 ps at the slow corner in functional mode
(+150.9 ps typical, +205.7 ps fast) and +5,680 ps in shift mode, TNS 0; hold
+41.3 ps slow, +24.2 ps typical and +15.0 ps fast in both modes; 244.7 ps of
clock latency, 42.8 ps of skew, 20.9 ps of port skew and 48.1 ps of clock
slew at most; 0.89% of IR drop (6.2 mV) and 70.83 mW on the workload (46.58
mW in the SRAMs, 4.67 mW in the clock tree, 6.13 mW sequential, 13.45 mW
combinational, 1.10 mW of leakage); 54,349 cells synthesized, 61,252 placed,
59.1% utilization, 470,962 um of wire, no DRC or router violation; 100% of
lines and branches, 96.7% of mutants and 100% in control. The worst setup
path runs from ``u_control_reset.late_q`` to the enable of a queue clock gate,
and the worst hold path at the fast corner is a scan stitch inside the queue.

Own checks
----------

``make -k checks`` passed every check, so ``make signoff`` ended with status
0:

* Clock tree on the final database (``runs/r30/clock_tree.txt``): 273.5 ps of
  insertion and 44.5 ps of skew at the slow corner, 182.3 and 35.0 ps at the
  fast one; at the tree stage 264.6 / 31.7 and 165.5 / 18.1 ps.
* Stage balance: 76.9 ps of spread, U2 +10.6 ps to E2 +87.6 ps
  (``runs/r30/stage_slack.txt``).
* Latency 4 and tap loop 5 cycles; register fanout 10 placed and final;
  SLVT 4.8% placed and 3.0% final (1,812 instances; LVT 9.2%, RVT 87.8%);
  scan shift on the hand-off netlist and on the tree stage's netlist; four-state
  reset; read path (none of its 8,177 cells east of bank 7, and 19 other
  reader and queue cells there, not judged); views 59 of 59.

Fault case of the threshold-voltage stage
-----------------------------------------

``make check-vt-stage-fault`` ran on this build's ECO result in a folder of
its own, at 4 threads, in 23 minutes beside the run. The stage made run
r29's swaps, then the fault script moved 2 cells of the 20 worst hold paths
to SLVT, which took the worst hold slack from +15.0 to +14.2 ps. The script
skips cells that are SLVT already and those that the stage leaves alone
(clock gates, clock-tree cells and cells marked do-not-touch). The closing test refused the result, as it must
(``runs/r30/vt_fault.txt``):

.. code-block:: text

   Fault: 2 cells on the 20 worst hold paths moved to SLVT, worst hold slack 15.0 ps before and 14.2 ps after
   Error: vt.tcl, 244 the threshold-voltage swaps broke a limit, see .../reports/vt.txt

Which of the paths' other cells were skipped, and why, was not recorded.
The test is seen to fail on its hold limit only, not on its slew,
capacitance or setup limits.

Every fault case
----------------

``make -k -j 3 checks-faults CHECK_THREADS=4`` ran on the build after the
release sign-off, in 22 minutes, and each of its 13 fault cases failed on its
bad input as it must (``runs/r30/checks_faults.txt``), the threshold-voltage
stage's case among them, with the same figures as above.

Buffer account
--------------

``make buffer-account FULL=1`` on a folder that links this build's stage
databases, with the workload activity of its own gate-level run of this
build's ``synth.v`` (26 minutes for the simulations, 2 for the account, at 4
threads). The report is ``runs/r30/buffer_account.rpt``. The count by class
is run r26's, 14,037 in all, since the threshold-voltage stage adds and
removes no cell; their power at the typical corner fell from 8.66 to 8.53 mW
(design repair at placement 2.92 to 2.85 mW, the tree builder's buffers 4.00
to 3.98 mW), of the account's 46.77 mW against 47.15 mW.
