Run r29: threshold-voltage swaps with registers
================================================

Run r29 is the candidate of release 1.2.1. It ran ``make signoff
THREADS=12`` of commit ``fe1e894`` in run r28's build folder, so synthesis
to the ECO were run r27's databases, and the threshold-voltage stage,
finishing, the hand-off views, the sign-off and the own checks ran anew. Its
views and netlist are committed in ``8171717``. The excerpts are in
``runs/r29/``.

Cause and fix
-------------

Run r28 left the second estimate stage at +130.3 ps, because every cell on
its worst path is RVT from synthesis. The recovery of ``fe1e894`` takes in
the registers as well: a register moves to RVT if its D pin and its outputs
keep 40 ps of setup slack and its D and SI pins keep their hold slack over
15 ps or where it was. Clock gates and the clock trees still keep their
flavors (``runs/r29/vt.txt``):

.. code-block:: text

   Setup round 1: 137 cells on the paths under 8 ps, 96 swapped to a faster flavor, worst setup 10.5 ps
   Recovery: 17771 cells with 40 ps or more moved to a slower flavor: 2067 from SLVT, 8298 from LVT, 3790 registers

Result
------

The sign-off failed only ``rebuilt`` (3 of 6), because the committed views
were still run r26's (``runs/r29/signoff_summary.txt``). Every own check
passed. The stage balance passed with 76.9 ps of spread
(``runs/r29/stage_slack.txt``): E2 fell to +87.6 ps, and U2 holds the lowest
stage slack at +10.6 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run r27
     - run r28
     - run r29
   * - setup, slow corner (sign-off)
     - +2.2 ps
     - +10.0 ps
     - +10.0 ps
   * - hold, slow / typical / fast (sign-off)
     - +30.9 / +22.0 / +12.3 ps
     - +41.2 / +24.1 / +15.0 ps
     - +41.3 / +24.2 / +15.0 ps
   * - workload power, of it outside the SRAMs
     - 71.21 mW, 24.63 mW
     - 71.01 mW, 24.43 mW
     - 70.83 mW, 24.25 mW
   * - clock, sequential and combinational power
     - 4.69, 6.29, 13.65 mW
     - 4.69, 6.29, 13.45 mW
     - 4.67, 6.13, 13.45 mW
   * - stage spread
     - 128.0 ps
     - 118.6 ps
     - 76.9 ps
   * - SLVT, LVT and RVT share, final
     - 6.3%, 28.7%, 65.1%
     - 2.9%, 15.3%, 81.8%
     - 3.0%, 9.2%, 87.8%
   * - ``clk`` tree, final, slow / fast
     - 273.5 / 44.5, 182.3 / 35.0 ps
     - 273.5 / 44.5, 182.3 / 35.0 ps
     - 273.5 / 44.5, 182.3 / 35.0 ps

The registers' clock pins, 3% lighter in RVT, moved no tree figure at this
precision, and the views' clock-tree arcs by 0.1 ps at most. The worst hold
path at the fast corner stays at +15.0 ps, the ECO's margin, since neither
step may lower a hold slack under it. Which endpoints the setup step's 96
cells served was not recorded.
