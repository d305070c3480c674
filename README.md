# ITI canceller

`iti_canceller` removes inter-track interference from the equalized read samples of a shingled-recording
drive. It takes four 8-bit samples a cycle, estimates the interference of the adjacent, already decoded
track from that track's LLRs with a 9-tap filter adapted by sign-error LMS, and passes four residuals and
four variances a cycle to the noise-predictive detector. The LLRs sit in an on-block buffer of eight
256x128 SRAMs, refilled over AXI4-Stream, and firmware programs the block over AXI4-Lite. It is hardened
flat in ASAP7 at 1.0 GHz, once, and the SoC places it in each of its two read channels.

<img src="runs/r5/final.png" width="480" alt="Routed layout of run r5, M2 to M7">

The behaviour, number formats and implementation are in [the specification](doc/specification.rst), the
ports and registers in [the interface specification](doc/interface.rst), the review findings in
[the design review](doc/design_review.rst), and what the SoC must provide in
[the integration notes](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Status

The block is **not signed off**. It has been taken at full size through the whole flow to a routed, filled
database and a GDS (run r5), and the full sign-off ran on it (`signoff run signoff/iti_canceller.toml --record`, recorded in
[runs/signoff.csv](runs/signoff.csv)): `SIGNOFF FAIL`, with 25 checks passed, slack and electrical open, and
clocks failed on clock slew, whose pending rows were written after that run had started (a run of the
clocks check alone then read OPEN). Every failing item
stands in [signoff/pending](signoff/pending) with its figure. The main misses are a setup miss of 31.7 ps on
the SRAM read path at the slow corner, a core clock tree of 359.1 ps insertion delay and 89.3 ps skew at
the slow corner against 350 and 80, 38 data pins over the slew limit, and 157 ps of clock slew at 6
register clock pins; the run records give their causes and the planned fixes.

The RTL is frozen at commit `3cc064b`. Its netlist has 53,336 cells, and the outline derived from it
(core 216.59 x 154.71 um, die 220.91 x 159.03 um) is in the specification. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures come from run r5 (RTL of `3cc064b`, flow of `530e04a`) unless the row names another run.

| target (requirement) | bound | result | source |
|---|---|---|---|
| Function, bit-exact against the model | every output bit | 11 of 11 runs pass | `signoff` bench on `3cc064b` |
| Throughput | 4,000 Msample/s | 4,000 Msample/s over 5 full-rate sectors | bench run `workload` |
| Size (1, 2) | about 50,000 cells, TAPS 7 to 11 | 53,336 cells at TAPS 9 (44,683 at 7, 62,706 at 11) | `make taps-study` |
| Core clock, setup at the slow corner (3) | 1.0 GHz, slack >= 0 | -31.7 ps on 24 endpoints, all SRAM reads into the aligner | flow timing on the final database, equal to the sign-off's |
| Hold at the fast corner (3) | slack >= 0 | +5.4 ps | flow timing on the final database, equal to the sign-off's |
| Control clock (3) | 500 MHz | +187.7 ps setup, +14.8 ps hold | flow timing on the final database |
| Core insertion delay (4) | <= 350 ps, both corners | 359.1 ps slow, 241.2 ps fast | `make check-clock-tree` on the final database |
| Core skew, SRAMs included (4) | <= 80 ps, both corners | 89.3 ps slow, 71.8 ps fast | `make check-clock-tree` on the final database |
| Sample to residual (5) | <= 4 cycles | 4 | `make check-latency`, and the bench's assertion |
| Tap loop (5) | <= 7 cycles | 5 | `make check-latency`, and the bench's assertion |
| Port budgets and port registers (6) | 400, 400, 550, 900 ps; port registers near the mean clock arrival | budgets as specified (sdc passes); port registers within 45.7 ps of the mean, inside the sign-off's 5% of the period | `signoff` sdc and clocks |
| Outline (7) | 1.4:1 at 54% | 1.400:1 at 54.0% | `make check-floorplan` |
| Routing layers (7) | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9, no open or short (routing passes) | `signoff` routing |
| Static IR drop (7) | <= 3% per rail | 0.93% (6.5 mV) with 75.5 mW on the workload (ir and power pass) | `signoff` ir |
| SLVT share (8) | <= 32% of instances | 4.9% placed, 6.5% final | `make check-vt` |
| Stage balance (9) | spread <= 100 ps | 21.9 ps (residual +1.1 ps to variance +23.0 ps) | `make check-stage-slack` on the final database |
| Register fanout (10) | <= 16 sinks after placement | 10 placed, 10 final | `make check-fanout` |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% | `signoff` mutants |
| DRC and LVS | clean | DRC: no marker beyond the rules that stock blocks break (on 74 of 368 windows); LVS: pins and nets trace clean | `signoff` drc and lvs |

Flat timing across a hierarchy does not apply: the block is one flat level with no hardened partition,
so the sign-off's own timing of the block is the whole of it.

## Closed and open

| piece of work | state |
|---|---|
| Trial netlist: specification, model, RTL, testbench, constraints, flow through placement | done; CI takes about 45 minutes against the 20 it aims at (below) |
| First full pass: scan, clock trees, routing, GDS, sign-off, coverage, RTL freeze | done, with the misses below open |
| Cases from a second review of the plan | done: all six fixed, entered as S1 to S6 in the design review |

Open items, each with its figure and run:

* Setup at the slow corner: -31.7 ps on 24 aligner registers behind the SRAMs (run r5). The SRAM's
  clock-to-output (240 ps with the 10% derate of its typical-only view) and the wire from its pin in the
  channel take most of the cycle before three levels of multiplexers. The fix is a register between the
  pair multiplexer and the aligner, which the 12-entry queue can absorb; it is an RTL change after freeze
  and is not made.
* Core clock tree at the slow corner: 359.1 ps of insertion delay and 89.3 ps of skew on the final
  database (run r5), against 350 and 80. Both were within bounds after the tree (343.4 and 73.4) and grew
  once routed. Three trees were tried (runs r3, r4, r5); the record of r5 gives the next steps.
* Slew: 38 pins over the 0.32 ns limit at the slow corner, worst 0.359 ns, on the D pins of the register
  file's tap registers, in both modes. The ECO can only size cells on the routed database (RSZ-0074 on buffering), so the fix
  belongs before detailed routing.
* Clock slew at the typical corner: 157 ps on the clock pins of 6 `axil_rdata` registers, against 60 (run
  r5). The tree's port-register step put a BUFx4 ahead of an early leaf of 11 registers, where a copy of
  the leaf's own BUFx16f belongs, as in the leaf balance.
* CI: about 45 minutes, by the stage times of this session (function checks 7 minutes, the flow through
  placement about 30 minutes at 8 threads, the other steps a few minutes). `make ci` was not timed as a
  whole on this machine.

Weaknesses found and not mended:

* Mutant 29 survives (`rtl/iti_queue.sv`, `~first_clear` held at 1 in `first_full` of slot 0). No run
  shows a difference, and the slot is argued to be refilled before it is read, but no committed proof or
  test settles it.
* The flow's two-corner sessions warn that some cells of the fast corner's library lack arcs of the slow
  corner's (STA-1111), so the flow's own fast-corner figures are estimates. The sign-off times one corner
  at a time.
* In functional mode the flow leaves `scan_en` free with no outside delay, so that shift paths get hold
  repair; its at-speed timing is not a target.
* The clock-tree check judges insertion and skew on the tree's own delays, without the 5% derates of the
  slack analysis, and prints the derated latest arrival beside them (377.1 ps at the slow corner).
* The latency check fails only on a path longer than its bound, and the stage check judges only the
  spread of the stage slacks; negative slack is the sign-off's to judge. The scan check finds a reordered
  chain only by comparing with the flow's own chain report.
* Run r1's reports were lost with the machine it ran on.

The port registers' distance from the mean clock arrival is judged by the sign-off's clocks check and by
no script of the project, since the project writes no copy of a sign-off check.

## Building

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys (with
read_slang), Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `.ci/run` | the test command of CI: `make ci` after a check of the tools |
| `make ci` | symbol table check, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through placement, the floorplan check and its fault, the latency check, and `signoff run --early` on the placed database |
| `make bench` | the 11 runs of the testbench in Verilator, about 3 s |
| `make place`, `cts`, `global_route`, `route`, `eco`, `finish`, `handoff` | one flow stage each, with a database under `build/iti_canceller/`; a stage reruns when the content of its inputs changes |
| `make signoff` | every stage to GDS and the hand-off views, then `signoff run signoff/iti_canceller.toml` and the project's own checks |
| `make checks`, `make checks-faults` | the project's own checks, and each of them on a bad input that it must reject |
| `make taps-study` | synthesis at 7, 9 and 11 taps |

CI runs `.ci/run`, which installs what is missing, needs no home folder, and ends with `make ci`. On this
machine the whole sign-off run took 19 minutes at `-j 14`, and the flow from placement to GDS about two
hours at 6 to 12 threads (run r5).
