Release notes
=============

Release 1.0
-----------

Release 1.0 of ``iti_canceller`` is commit ``df33539`` (RTL of ``22ad4b9``).
Run r16, a clean ``make signoff THREADS=12`` of that commit in an empty build
folder, took 187 minutes on this machine and ended in SIGNOFF PASS, with
its figures recorded in ``runs/signoff.csv``. ``signoff run
signoff/iti_canceller.toml --release`` on the same build passed as well
(SIGNOFF PASS, 30 checks). Nothing is open in ``signoff/pending``. The
commits after ``df33539`` add only run records, documents and a probe
script; no design, constraint or flow file changed.

What the block does
-------------------

``iti_canceller`` removes inter-track interference from the equalized read
samples of a shingled-recording drive. It takes four 8-bit samples a cycle at
1.0 GHz, estimates the interference of the adjacent, already decoded track
from that track's LLRs with a 9-tap filter adapted by sign-error LMS, and
passes four residuals and four variances a cycle to the noise-predictive
detector. The LLRs sit in an on-block buffer of eight 256x128 SRAMs, refilled
over AXI4-Stream, and firmware programs the block over AXI4-Lite. The
specification and the interface specification give the behaviour, the
number formats and the registers; the integration notes give what the SoC
must provide.

What was signed off
-------------------

Run r16's sign-off, every check at the slow, typical and fast corners in
functional and shift mode:

* Function: 12 of 12 bench runs bit-exact against the model, 4,000 Msample/s
  on the workload, coverage 100% of lines and branches, mutants 96.7% and
  100% in control, gate-level simulation, and equivalence of the netlist
  with the RTL in functional mode.
* Timing: setup +1.7 ps at the slow corner in functional mode and +5,787 ps
  in shift mode, TNS 0; hold +36.8 ps slow, +22.9 ps typical and +10.1 ps
  fast in both modes; the port budgets, with 28.0 ps of port skew; clock
  slew 57.7 ps at most at the register clock pins.
* Clock tree, by ``make check-clock-tree`` on the final database:
  287.0 ps of insertion and 51.3 ps of skew at the slow corner and 202.9 ps
  and 44.2 ps at the fast one, against 350 and 80.
* Electrical, routing, DRC and LVS on the cells' pins: no violation; signals
  on M2 to M7, supply pins on M9.
* Static IR drop 1.24% (8.7 mV) with 74.4 mW on the workload.
* Size and outline: 54,349 cells synthesized at 9 taps, 70,333 cells
  placed, 61.1% utilization in the frozen outline of 216.59 x 154.71 um
  (core), die 35,132 um2.
* The committed views equal the ones that the run built.
* The project's own checks (``make checks``): clock tree at both corners on
  the tree stage's and the final database, latency, stage balance (76.7 ps
  of spread), register fanout (10), SLVT share (6.2%), scan shift through
  the eight chains on the hand-off netlist, the four-state reset simulation,
  and the views against the RTL's ports and the floorplan.

Misses and weaknesses
---------------------

No item of the sign-off is open; ``signoff/pending`` is empty. The README
lists the weaknesses that were found and not mended. The ones that matter
most to the top:

* Setup is met by only +1.7 ps at the slow corner.
* The 23 clock gates of ``clk`` hang on the root net of its tree and see 105
  to 192 ps of clock slew at the typical corner, which the sign-off does not
  judge.
* The clock-tree arcs of the Liberty views are not the register arrivals;
  the integration notes give the arrivals to balance against.
* The trunk rule of amendment A2 (double width and spacing) is not applied.
* The SRAMs have a typical timing view only, and the kit has no LVS deck, so
  LVS traces the metal to the cells' pins with the SRAMs as black boxes.

Views handed over
-----------------

Built by ``make handoff`` in run r16; the first five are committed under
``handoff/`` and proven equal by the sign-off, the others are identified by
size and SHA-256 checksum in the integration notes.

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
     - kept
   * - ``iti_canceller.lef``
     - 56,361
     - committed
   * - ``iti_canceller_slow.lib``
     - 224,426
     - committed
   * - ``iti_canceller_fast.lib``
     - 224,151
     - committed
   * - ``iti_canceller_func.sdc``
     - 168,490
     - committed
   * - ``iti_canceller_shift.sdc``
     - 171,373
     - committed
   * - ``iti_canceller.v``
     - 8,201,687
     - built only, checksum in the integration notes
   * - ``iti_canceller.gds``
     - 112,030,374
     - built only, checksum in the integration notes
   * - ``iti_canceller_slow.spef``
     - 115,868,803
     - built only, checksum in the integration notes
   * - ``iti_canceller_fast.spef``
     - 115,868,803
     - built only, checksum in the integration notes
