Run r28: threshold-voltage swaps on run r27's ECO result
=========================================================

Run r28 is the first run with the threshold-voltage stage (``make vt``,
``flow/vt.tcl``) between the ECO and the finishing stage. Its build folder
was a copy of run r27's, so synthesis to the ECO were run r27's databases.
The ECO's stamp was renewed by hand, because ``flow/backend.mk``, one of its
inputs, gained the new stage while the ECO's recipe and scripts stayed as
they were. ``make signoff THREADS=12`` then ran the new stage, finishing, the
hand-off views, the sign-off and the own checks. The excerpts are in
``runs/r28/``.

Cause
-----

After run r27 three targets of release 1.2 were open: setup at the slow
corner (+2.2 ps against +4.2 ps), the workload power (71.21 mW against
71.2 mW) and the stage spread (128.0 ps against 100 ps). The ECO can only
size and swap pins on the routed database, and a resized cell moves and is
routed again. A cell of another threshold voltage has the same footprint and
pins in the kit, so a swap of flavor changes neither the placement nor the
wires, and the ECO's extraction stays valid for the whole stage. On the ECO's
result 15,614 combinational cells were LVT or SLVT, and 13,198 of them had at
least 40 ps of setup slack.

Fix
---

The stage moves each combinational cell on a path under 8 ps to the next
faster flavor where that raises the slack through it and keeps 15 ps of
hold, then moves every LVT or SLVT cell whose paths keep 40 ps to RVT, or
from SLVT to LVT, from the most slack down (``runs/r28/vt.txt``):

.. code-block:: text

   Setup round 1: 137 cells on the paths under 8 ps, 96 swapped to a faster flavor, worst setup 10.5 ps
   Recovery: 13198 cells with 40 ps or more, 2086 from SLVT and 8396 from LVT moved to a slower flavor

Result
------

The sign-off failed only ``rebuilt`` (3 of 6), because the committed views
were still run r26's (``runs/r28/signoff_summary.txt``). Every other check
passed, DRC and LVS included.

.. list-table::
   :header-rows: 1

   * - figure
     - run r27
     - run r28
   * - setup, slow corner (sign-off)
     - +2.2 ps
     - +10.0 ps
   * - hold, slow / typical / fast (sign-off)
     - +30.9 / +22.0 / +12.3 ps
     - +41.2 / +24.1 / +15.0 ps
   * - workload power, of it outside the SRAMs
     - 71.21 mW, 24.63 mW
     - 71.01 mW, 24.43 mW
   * - combinational power, leakage
     - 13.65 mW, 1.15 mW
     - 13.45 mW, 1.11 mW
   * - stage spread (``make check-stage-slack``)
     - 128.0 ps
     - 118.6 ps

Setup and power met their targets. The stage spread did not
(``runs/r28/stage_slack.txt``): V1 rose from +2.2 to +11.7 ps, but E2 stayed
at +130.3 ps. Every cell on E2's worst path, from ``e1_product_carry[74]``
to ``e2_sum[42]``, is RVT from synthesis, so the recovery had nothing to
move there. On run r28's final database, RVT registers at both ends of that
path read E2 at +87.3 ps: the RVT register's clock-to-output was 107.2 ps
against 78.8 ps, and its setup time 35.3 ps against 23.7 ps. The capturing
registers alone gave +118.6 ps and took the residual stage, which they
launch, to -11.4 ps. The recovery therefore takes in the registers too, each
judged on its D pin and its outputs (run r29).
