Release notes
=============

Release 1.3
-----------

Release 1.3 is commit ``f05997c``, with new RTL (``4798f18``) and a new
layout in the outline of release 1.2.1. Run r34, a clean ``make signoff
THREADS=12`` of that commit in an empty build folder, ended in SIGNOFF PASS
with its figures recorded in ``runs/signoff.csv``, and ``signoff run
--release`` on its build passed as well. Run r33, the first clean build of
the same flow inputs, gave the same figures, views and layout; ``36bbe79``
committed its views.

What changed
~~~~~~~~~~~~

* Sector numbers are 5 bits in the fill, the reader, the entry tags and the
  sample side, and compared as signed 5-bit differences. The fill may now lag
  the sample side by 13 sectors. Before, a fill 6 or 7 sectors behind, with
  the reader a sector ahead, never released its slots and stalled for good,
  and a fill 9 sectors behind the reader was taken for ahead, so stale LLRs
  were used. The ``underrun`` run covers a lag of 7 and the new limit of 13.
* Command detection acts in the first core cycle of a control reset and is
  masked from the second. A commit, snapshot or clear written at control
  edge 3 of the reset, which the reset table allows, was lost before. The
  ``reset_ctl`` run covers all four commands at edge 3.
* Shift mode holds the scan flops' SE pins at 1 and leaves ``scan_en`` free
  at its port, with the scan ports' budget. With ``scan_en`` held at the
  port, OpenSTA passed no clock through the clock gates, and 2,208 of the
  5,094 scan flops had no timed check in shift mode. ``make
  check-shift-timing`` now requires setup and hold checks at SI and D of
  every scan flop in shift mode and the reset bound on every scan flop that
  the resets reach.
* The ECO routes every signal net again in a session of its own when its
  incremental detailed route stops with DRT-1231 (run r31).
* The specification derives the least commit time for every TAPS and a fill
  that pauses (8 core cycles at TAPS 7 to 9, 9 at TAPS 10 and 11), and
  states the reader's bound against such a fill, the cycle in which a beat
  acts, and that a held commit waits for a begin other than a forced one.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

The figures of run r34 against run r30 are in the README (Release 1.3
against release 1.2.1), and every target of release 1.2.1 stays met.

Release 1.2.1
-------------

Release 1.2.1 is commit ``96fe2ac``, with the RTL of release 1.0
(``22ad4b9``) and release 1.2's placement, tree and routing. Run r30, a clean
``make signoff THREADS=12`` of that commit in an empty build folder, ended in
SIGNOFF PASS with its figures recorded in ``runs/signoff.csv``, and
``signoff run --release`` on its build passed as well. It meets the three
targets that release 1.2 missed, so ``tb/pending`` is empty again.

What changed
~~~~~~~~~~~~

* A threshold-voltage stage (``make vt``) runs between the ECO and the
  finishing stage, on the routed database and the ECO's extraction. Cells on
  paths under 8 ps of setup move one flavor faster, and every other cell or
  register whose paths keep 40 ps moves to RVT, or from SLVT to LVT. No cell
  or wire moves, since the flavors of a cell share footprint and pins. The
  specification gives the rules (Threshold voltages).
* The hand-off Liberty views and the netlist carry the new flavors. The LEF
  and both constraint files are unchanged, and the clock-tree arcs moved by
  0.1 ps at most.
* The stage ends with a closing test: no slew or capacitance violation, and
  worst setup and hold slack not under where they were before the stage or
  under its marks (8 ps and 15 ps). ``make check-vt-stage-fault`` runs the
  stage with the cells of its 20 worst hold paths moved to SLVT after the
  swaps, and the test must refuse the result. That fault case came in
  ``96fe2ac``, after run r29 had built the committed views in ``8171717``.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run r19)
     - release 1.2 (run r27)
     - release 1.2.1 (run r30)
   * - setup, functional, slow / typical / fast corner
     - +4.2 / +149.5 / +187.9 ps
     - +2.2 / +151.1 / +205.9 ps
     - +10.0 / +150.9 / +205.7 ps
   * - hold, slow / typical / fast, both modes
     - +25.6 / +20.4 / +8.7 ps
     - +30.9 / +22.0 / +12.3 ps
     - +41.3 / +24.2 / +15.0 ps
   * - workload power, of it outside the SRAMs
     - 73.88 mW, 27.30 mW
     - 71.21 mW, 24.63 mW
     - 70.83 mW, 24.25 mW
   * - clock, sequential and combinational power
     - 5.62, 6.19 and 15.49 mW
     - 4.69, 6.29 and 13.65 mW
     - 4.67, 6.13 and 13.45 mW
   * - leakage
     - 1.2 mW
     - 1.15 mW
     - 1.10 mW
   * - stage spread (lowest and highest stage)
     - 64.9 ps
     - 128.0 ps (V1 +2.2, E2 +130.3)
     - 76.9 ps (U2 +10.6, E2 +87.6)
   * - SLVT, LVT and RVT share, final
     - 6.3%, -, -
     - 6.3%, 28.7%, 65.1%
     - 3.0%, 9.2%, 87.8%
   * - clock latency, skew and port skew at sign-off
     - 237.3, 42.2 and 26.7 ps
     - 244.8, 42.7 and 20.9 ps
     - 244.7, 42.8 and 20.9 ps
   * - clock slew, registers
     - 57.6 ps
     - 48.2 ps
     - 48.1 ps
   * - IR drop
     - 1.24% (8.7 mV)
     - 0.89% (6.2 mV)
     - 0.89% (6.2 mV)

The read path's placement, the buffer count (14,037), the trees at the tree
stage and on the final database, the outline, the wire and every other
figure of release 1.2 are unchanged, because the new stage moves no cell or
wire.

Release 1.2
-----------

Release 1.2 is commit ``335debd``, with the RTL of release 1.0 (``22ad4b9``),
the same outline, SRAM row and pin edges. Run r27, a clean ``make signoff
THREADS=12`` of that commit in an empty build folder, ended in SIGNOFF PASS
with its figures recorded in ``runs/signoff.csv``, and ``signoff run
--release`` on its build passed as well. The list of open items is now
``tb/pending``, beside the locked testbench. It was empty in the release
commit and holds the three missed targets since. Release 1.2
places the read path by the data flow and takes out the buffers that no
timing needed.

What changed
~~~~~~~~~~~~

* Read path: during global placement each pair select is held at the foot of
  its channel and each write-data driver below the middle of the row, under
  the ``fill_`` pins. The read-data register, the aligner and the queue now
  stand in the west half below the row, and the register file takes the
  column east of bank 7. ``make check-read-path`` reports the read path's
  placement and fails on any read-path cell east of bank 7.
* Placement buffers: the synthesis buffers are removed before placement, and
  neither a gain-based repair before placement nor the resizer inside
  timing-driven placement keeps buffers. The repair after placement buffers on
  the placed wires. The read path's registers take 35 ps of extra setup
  uncertainty in the placement repair.
* Tree stage: early branches and leaves are delayed by a BUFx2 in front of
  their driver, a whole branch at once where it can be, instead of a copy of
  the driver on each leaf. Each scan chain is ordered again after the tree,
  one leaf net at a time, with the order in ``reports/scan_chains_cts.txt``
  and shifted on the tree stage's netlist by ``make check-scan-cts``. The hold
  repairs of the tree stage and global route may use the RVT delay cells.
* Global route repairs setup with 5 ps of margin, before and after its hold
  repair.
* ECO: hold is repaired with buffers, and the registers behind the data
  inputs take 5 ps of extra hold uncertainty there. Up to five rounds run, a
  round acts while setup is under its 5 ps margin, and the stage keeps the
  round with the best extracted setup.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run r19)
     - release 1.2 (run r27)
   * - read-path cells east of bank 7 (placed)
     - 3,698 of 9,266
     - 0 of 8,177
   * - read path net length, half-perimeter (placed)
     - 83,816 um
     - 55,939 um
   * - read stage, alignment, mapping (placed, slow corner)
     - +102.9 ps (run r10), +153.4 ps, -8.0 ps
     - +309.3, +38.1, +35.0 ps
   * - buffers and inverters, final database
     - 21,589 (run r18)
     - 14,037
   * - of them from the repair inside timing-driven placement
     - 10,037
     - 0
   * - of them hold buffers on scan stitches
     - 3,816
     - 1,538
   * - setup, functional, slow / typical / fast corner
     - +4.2 / +149.5 / +187.9 ps
     - +2.2 / +151.1 / +205.9 ps
   * - hold, slow / typical / fast, both modes
     - +25.6 / +20.4 / +8.7 ps
     - +30.9 / +22.0 / +12.3 ps
   * - ``clk`` tree on the final database, slow / fast
     - 274.7 / 46.4, 192.4 / 43.8 ps
     - 273.5 / 44.5, 182.3 / 35.0 ps
   * - ``clk`` tree at the tree stage, slow / fast
     - 273.2 / 35.9, 189.6 / 36.3 ps
     - 264.6 / 31.7, 165.5 / 18.1 ps
   * - clock slew, registers / clock gates, typical
     - 57.6 ps / 10.5 to 30.6 ps
     - 48.2 ps / 8.2 to 30.6 ps
   * - clock latency, skew and port skew at sign-off
     - 237.3, 42.2 and 26.7 ps
     - 244.8, 42.7 and 20.9 ps
   * - workload power, of it outside the SRAMs
     - 73.88 mW, 27.30 mW
     - 71.21 mW, 24.63 mW
   * - clock, sequential and combinational power
     - 5.62, 6.19 and 15.49 mW
     - 4.69, 6.29 and 13.65 mW
   * - IR drop
     - 1.24% (8.7 mV)
     - 0.89% (6.2 mV)
   * - placed cells, utilization, wire
     - 68,803, 60.7%, 591,968 um
     - 61,252, 59.1%, 470,962 um
   * - SLVT share, final
     - 6.3%
     - 6.3%
   * - stage spread
     - 64.9 ps
     - 128.0 ps

Three targets of release 1.2 are missed and stand in ``tb/pending``: the
workload power is 0.01 mW over its 71.2 mW, setup at the slow corner is
+2.2 ps against release 1.1's +4.2 ps, and the stage spread is 128.0 ps
against 100 ps, because the estimate's second stage gained 59 ps of slack
while the variance unit's first holds the worst path. The README gives the
attempts and causes. Hold at the fast corner improved from +8.7 to +12.3 ps,
and every other figure of release 1.1 holds.

Release 1.1
-----------

Release 1.1 is commit ``5f77ba9``, with the RTL of release 1.0 (``22ad4b9``).
Run r19, a clean ``make signoff THREADS=12`` of that commit in an empty build
folder, ended in SIGNOFF PASS with its figures recorded in
``runs/signoff.csv``, and ``signoff run --release`` on its build passed as
well. Nothing is open in ``signoff/pending``. It changes the tree above the
clock gates, the ECO's hold margin and the hand-off, and adds three checks of
the project's own.

What changed
~~~~~~~~~~~~

* Clock gates: the tree step no longer hangs the gates on the root net. The
  tree builder's tree above the gates is taken out, and each group of gates
  within 20 um gets a BUFx16f driver of its own, fed from the root net.
  ``make check-gate-slew`` judges every clock-gate clock pin at the typical
  corner and lists the slow and fast corners.
* ECO: the hold margin is 15 ps, as in the earlier repairs, since the
  sign-off read input hold 5.4 ps lower than the flow (run r17).
* Views: ``make check-views`` now compares the clock-tree arcs with the
  arrivals on the final database. The arcs were right in release 1.0; the
  notes had compared them with a probe that measures something else, and now
  say what the arcs are.
* Hand-off: the GDS is written without time stamps and the SPEF with a fixed
  date, so two builds of one commit give equal files, and the final netlist
  is committed under ``handoff/`` beside the views.
* Flow: every stage reruns when its own recipe changes.
* ``make buffer-account`` accounts for the buffers and inverters by the step
  that added them.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run r16)
     - release 1.1 (run r19)
   * - setup, functional, slow corner
     - +1.7 ps
     - +4.2 ps
   * - hold, slow / typical / fast
     - +36.8 / +22.9 / +10.1 ps
     - +25.6 / +20.4 / +8.7 ps
   * - ``clk`` tree on the final database, slow
     - 287.0 ps insertion, 51.3 ps skew
     - 274.7 ps, 46.4 ps
   * - ``clk`` tree on the final database, fast
     - 202.9 ps, 44.2 ps
     - 192.4 ps, 43.8 ps
   * - ``clk`` tree at the tree stage, slow / fast
     - 280.4 / 39.9 ps, 194.0 / 35.0 ps
     - 273.2 / 35.9 ps, 189.6 / 36.3 ps
   * - clock-gate clock slew, typical
     - 105 to 192 ps (runs r9 and r11)
     - 10.5 to 30.6 ps
   * - register clock slew, typical
     - 57.7 ps
     - 57.6 ps
   * - clock latency, skew and port skew at sign-off
     - 245.6, 43.9 and 28.0 ps
     - 237.3, 42.2 and 26.7 ps
   * - views' ``clk`` arcs, slow, min / max rise
     - 182.7 / 250.5 ps, not compared
     - 180.8 / 238.0 ps, equal to the arrivals within 0.1 ps
   * - workload power, of it the clock tree
     - 74.4 mW, 6.1 mW
     - 73.9 mW, 5.6 mW
   * - placed cells, of them buffers and inverters
     - 70,333, 23,119
     - 68,803, 21,589
   * - utilization, wire
     - 61.1%, 597,365 um
     - 60.7%, 591,968 um
   * - GDS and SPEF of two builds
     - differ in time stamps
     - equal byte for byte (runs r18 and r19)

Setup moved from +1.7 ps to +4.2 ps. Release 1.0's worst path, from
``init_tap`` to ``v1_square``, has +16.3 ps now, because the ``init_tap``
registers hang below a clock gate whose registers now clock about 12 ps
earlier (tree stage, typical corner, ``runs/r17/``), which launches the path
earlier. The worst paths now run from the aligner to the queue: the ECO
found -16.9 ps there, swapped five cells to a faster threshold voltage to
reach its 5 ps margin, and its 360 hold buffers then cost 0.9 ps (runs r17
and r18). Hold at the fast corner came first to +4.6 ps, on the input from
``fill_tdata`` (run r17), and with the ECO's margin at 15 ps to
+8.7 ps, 1.4 ps under release 1.0's. That input into the fill buffer's
first entry, whose registers clock latest among the port registers, is now
the worst hold path.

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
