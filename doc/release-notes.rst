Release notes
=============

Release 1.0: not made
---------------------

Release 1.0 of ``iti_canceller`` has not been made. It is made from the
commit whose clean ``make signoff`` ends in SIGNOFF PASS, with the views of
that run committed under ``handoff/``, and ``signoff run
signoff/iti_canceller.toml --release`` passes only when nothing is open.
Neither holds yet. This page gives the state of the nearest candidate, so
that the top-level owner can plan against it.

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

Nearest candidate
-----------------

Run r10, a clean ``make signoff THREADS=8`` of commit ``c1c27dc`` (RTL of
``22ad4b9``), 180 minutes on this machine. Run r9 gave the same figures.

* Signed: function (12 of 12 bench runs, coverage 100% of lines and
  branches, mutants 96.7% and 100% in control, gate-level simulation),
  equivalence of netlist and RTL in functional mode, setup (+0.8 ps at the slow corner) and
  hold (+10.0 ps or more) at every corner in both modes, data slew and the
  other electrical limits, the core tree's insertion delay and skew at both
  corners (280.9 / 47.0 ps slow and 197.9 / 47.5 ps fast, by
  ``make check-clock-tree``), static IR drop (1.25%), routing, DRC and LVS
  on the cells' pins, the die area goal (35,132 um2 against 35,135), and the
  project's own checks.
* Missed: clock slew at the typical corner, 71.46 ps on 20 clock pins of the
  fill buffer's data registers, against 60, in both modes.
* Open: the committed views (``rebuilt``), since no signed run has been
  handed off.

Since then:

* ``2bbed5a`` moves leaf clock buffers to their registers. Run r11, a clean
  ``make signoff`` of that commit, passed the clock checks in both modes, but
  its ECO split a long net to an output register with a BUFx2 and lost
  47.5 ps of setup.
* ``f7113e5`` runs the ECO in two rounds on extracted parasitics. Run r12
  brought the miss to -22.0 ps, since its second round split the net again
  with a BUFx2 that it read on wire-load models.
* ``12a598d`` bars buffers under four times the unit drive from the ECO's
  slew repair and runs three rounds. Run r13, from run r11's routed
  database, passed every check of the sign-off but setup, which one endpoint
  missed by 0.026 ps, and the committed views.
* ``dc1c99d`` gives the ECO's setup repair a 5 ps margin and reroutes the
  nets of a cell whose pins were swapped. No sign-off has run on it.

Known misses and weaknesses
---------------------------

The README lists them with their figures and runs: the clock slew above,
the 23 clock gates on the root net of ``clk`` with 105 to 192 ps of clock
slew at the typical corner, the trunk rule of the clock tree not applied,
setup repaired by sizing only in the ECO, and the checks' own limits.

Views
-----

``make handoff`` builds, from the final database, the abstract LEF, the
Liberty views of the slow and the fast corner, the SDC of each mode, the
scan-stitched netlist, the GDS and the SPEF of each corner, with a manifest
of sizes and checksums. The integration notes give the entries of run r10's
build. None is handed over: the views that a top reads are committed only
from a signed run.
