# ITI canceller

`iti_canceller` removes inter-track interference from the equalized read samples of a shingled-recording
drive. It takes four 8-bit samples a cycle, estimates the interference of the adjacent, already decoded
track from that track's LLRs with a 9-tap filter adapted by sign-error LMS, and passes four residuals and
four variances a cycle to the noise-predictive detector. The LLRs sit in an on-block buffer of eight
256x128 SRAMs, refilled over AXI4-Stream, and firmware programs the block over AXI4-Lite. It is hardened
flat in ASAP7 at 1.0 GHz, once, and the SoC places it in each of its two read channels.

<img src="runs/r19/floorplan.png" width="560" alt="Placed cells of run r19 coloured by unit, with the SRAM banks and pin groups">

The picture shows the placed cells of run r19, the release run, coloured by unit, the SRAM row along the
north edge with its bank numbers, and the pin groups. Samples enter on the west, the estimate (blue) and
the variance unit (orange) fill the south, the reader, queue, taps and register file lie below the SRAM
row, the read-data register and word selects (red) stand in the rows east of bank 7, and results leave on
the east. The channels between the SRAMs hold only buffers. The routed layout is `runs/r19/final.png`.
Runs r9 to r19 give the same placement picture, since release 1.1 changes nothing before the clock tree.

## Targets and results

**Release 1.1 is commit `5f77ba9`, signed off: SIGNOFF PASS.** The figures below come from run r19, a clean
`make signoff THREADS=12` of `5f77ba9` (RTL of `22ad4b9`, as in release 1.0) in an empty build folder, whose
sign-off passed all 29 checks that apply, in both modes at the slow, typical and fast corners, and recorded
its figures in [runs/signoff.csv](runs/signoff.csv) (`runs/r19.rst`). Not applicable: `frozen` (nothing is
frozen), `antenna` (the kit has no antenna rules), `levels` (no hardened block inside), `faults` (none
listed) and `record` (written by this run, not compared). `signoff run --release` on the same build passed
too. The committed views and netlist under [handoff/](handoff/) are those that run r18 built with the same
flow, and the sign-off proved them equal to run r19's. Release 1.0 (`df33539`, run r16) is described in
[the release notes](doc/release-notes.rst).

| requirement | bound | result (run r19 unless named) | source |
|---|---|---|---|
| 1. Function, bit-exact against the model | every output bit | 12 of 12 runs pass; gate-level simulation passes | sign-off bench, gatesim |
| 1. Throughput | 4,000 Msample/s | 4,000 Msample/s over 5 full-rate sectors | bench run `workload` |
| 2. Size | about 50,000 cells, TAPS 7 to 11 | 54,349 cells synthesized at TAPS 9 (taps study on `22ad4b9`: 45,548 at 7, 54,357 at 9, 63,548 at 11); 68,803 placed cells routed | sign-off size; `make taps-study` |
| 3. Core clock, setup at the slow corner | 1.0 GHz, slack >= 0 | +4.2 ps in functional mode, +5,793 ps in shift mode; TNS 0 | sign-off slack |
| 3. Read stage and the stage after it, placed | aim +30 ps | +102.9 ps and +372.6 ps (run r10, whose placement later runs repeat) | placement, slow corner |
| 3. Hold, every corner and mode | slack >= 0, aim +5 ps | +25.6 ps slow, +20.4 ps typical, +8.7 ps fast, the same in both modes | sign-off slack |
| 3. Control clock | 500 MHz | +267.3 ps setup, +15.8 ps hold | final report |
| 4. Core insertion delay | <= 350 ps, both corners | 274.7 ps slow, 192.4 ps fast (tree stage: 273.2 and 189.6 against 330) | `make check-clock-tree`, `check-clock-tree-cts` |
| 4. Core skew, SRAMs included | <= 80 ps, both corners | 46.4 ps slow, 43.8 ps fast (tree stage: 35.9 and 36.3 against 60) | `make check-clock-tree`, `check-clock-tree-cts` |
| 4. Clock slew at the clock pins | <= 60 ps | 57.6 ps at most over the 5,100 register clock pins, at the typical corner where the sign-off judges it; the 35 clock-gate clock pins 10.5 to 30.6 ps | sign-off clocks; `make check-gate-slew` |
| 5. Sample to residual | <= 4 cycles | 4 | `make check-latency`, and the bench's assertion |
| 5. Tap loop | <= 7 cycles | 5 | `make check-latency`, and the bench's assertion |
| 6. Port budgets and port registers | 400, 400, 550, 900 ps | budgets as specified, met; port skew 26.7 ps | sign-off slack and clocks |
| 7. Outline | 1.4:1 at 54%, fixed at freeze | 216.59 x 154.71 um core, 1.400:1; die 35,132 um2 against the goal of 35,135; 54.4% at the floorplan, 60.7% routed | sign-off goals and placement |
| 7. Routing layers and supply pins | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (no wire on M1, M8 or M9), supply pins on M9 | sign-off routing; `make check-views` |
| 7. Static IR drop | <= 3% per rail, 3 mW per SRAM | 1.24% (8.7 mV) with 73.9 mW on the workload | sign-off ir and power |
| 8. SLVT share | <= 32% of instances | 6.3% (4,341 instances) on the final database, 4.0% placed | `make check-vt` |
| 9. Stage balance | spread <= 100 ps | 64.9 ps on the final database (E1 +6.2 ps to E2 +71.2 ps) | `make check-stage-slack` |
| 10. Register fanout | <= 16 sinks after placement | 10 | `make check-fanout` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85%, and 70% in control | 96.7% and 100%, the one survivor proven equivalent | sign-off mutants; `make proof-queue` |
| DRC and LVS | clean | no violation; LVS clean on the cells' pins (the kit has no LVS deck, the SRAMs are black boxes) | sign-off drc and lvs |
| Hand-off views | committed and equal to the built ones | LEF, slow and fast Liberty, SDC of both modes and the final netlist committed under `handoff/`, equal to the built ones (6 of 6); clock-tree arcs within 0.1 ps of the arrivals | sign-off rebuilt; `make check-views` |

Flat timing across a hierarchy does not apply: the block is one flat level with no hardened partition,
so the sign-off's own timing of the block is the whole of it.

## Closed and open

| piece of work | state |
|---|---|
| Trial netlist, first full pass, second review of the plan | done in earlier stops (run r5 signed with its misses listed) |
| Amendment A1, registered read data | done: RTL, model, vectors, specification and interface; findings R17 to R20 tested by the `handover` and `sectors` runs; RTL freeze at `22ad4b9` because of run r5's final timing report (-31.7 ps on 24 SRAM-to-aligner endpoints) |
| Amendment A2, clock tree | closed for insertion and skew (run r19 above); the trunk rule was tried and taken off (below) |
| Release 1.0 | made: commit `df33539`, run r16, SIGNOFF PASS with `--record` and with `--release` |
| Clock-gate drive (release 1.1) | closed: the tree builder's tree above the gates is replaced by one BUFx16f driver for each group of gates; every clock-gate clock pin 10.5 to 30.6 ps at the typical corner, judged by `make check-gate-slew` with a fault case (runs r17 to r19) |
| Clock-tree arcs of the views (release 1.1) | closed: the arcs are the earliest min-analysis and latest max-analysis arrival at the register and SRAM clock pins, without derates; `make check-views` compares them with the final database within 5 ps, with a fault case; release 1.0's gap came from the probe it was read with (run r17) |
| Reproducible hand-off (release 1.1) | closed: GDS without time stamps, SPEF with a fixed date, so that runs r18 and r19 built byte-equal files; the final netlist is committed under `handoff/` and judged by the sign-off's `rebuilt` check |
| Flow hygiene (release 1.1) | closed: every stage hashes its own recipe; run r9's record and the integration notes corrected |
| Buffer account (release 1.1) | done: `make buffer-account`, in run r17's record; nothing changed for it |
| Hold at the fast corner (release 1.1) | closed: run r17 signed +4.6 ps on an input path, under the +5 ps aim; the ECO's margin went from 10 to 15 ps (`60f441c`), run r19 +8.7 ps |
| Release 1.1 | made: commit `5f77ba9`, run r19, SIGNOFF PASS with `--record` and with `--release` |

[signoff/pending](signoff/pending) is empty: no item is open.

Open items:

* No item of the sign-off is open.
* The trunk rule of amendment A2 (double width and spacing on the clock trunk) is not applied: the tree
  builder's own rule stopped the repair with ODB-0445, and a rule applied after the repair stopped the
  global router with GRT-0228 (run r9). The tree meets its targets without it.

Weaknesses found and not mended:

* Setup at the slow corner is met by +4.2 ps, on the aligner to queue paths, so the block has little setup
  margin at 1.0 GHz beyond the 30 ps of clock uncertainty and the derates in the constraints.
* The flow times both corners in one session, and the sign-off one corner a session. The input delays'
  reference register then differs, and the sign-off read the worst input hold path 5.4 ps lower than the
  flow (run r17). The ECO's 15 ps hold margin covers it; the flow does not measure it.
* Half the buffers and inverters (10,037 of 21,263 in run r17) come from the repair inside timing-driven
  placement, and 3,628 are hold buffers on the scan chains (`make buffer-account`). Neither was studied
  further.
* The placer puts the read-data register and word selects east of bank 7, up to 190 um from banks 0 and 4,
  not under the middle of the row as planned. The read stage still had +102.9 ps after placement (run r10).
* The output registers of `det_residual` sit at the east edge, up to 182 um from the estimate stage that
  feeds them; such nets are the ones that the routed slew repair splits (run r11).
* The flow's two-corner sessions warn that some cells of the fast corner's library lack arcs of the slow
  corner's (STA-1111), so the flow's own fast-corner figures are estimates.
* In functional mode the flow leaves `scan_en` free with no outside delay, so that shift paths get hold
  repair; its at-speed timing is not a target.
* The clock-tree check judges insertion and skew on the tree's own delays, without the 5% derates of the
  slack analysis.
* The views' clock-tree arcs assume a sharp edge at the clock pin; a top that drives the pin like the
  constraints' BUFx2 finds the sinks 10 to 14 ps later at the slow corner. The arc check runs the timing
  engine that wrote the views, so it catches a stale or edited view but not an error of the engine.
* The clock-gate slew check's fault case moves a gate in a copy of the tree stage's database, with
  estimated parasitics, because a moved gate in the routed database has no extraction; the check's reading
  of a routed database is shown only by its passing runs.
* The buffer account finds a cell's step by its name in the stage databases and its class by the first
  matching rule; a name that a step reuses would be missed. Its power leaves out glitches and counts each
  SRAM with its Liberty view alone.
* The latency check fails only on a path longer than its bound, and the stage check judges only the
  spread of the stage slacks. The scan check finds a reordered chain only by comparing with the flow's own
  chain report.
* The `handover` run checks the least commit time for two fill situations only, and a one-cycle-early
  start beat is caught by the head-sign check rather than by the underrun flag.
* The ECO repairs setup by sizing only: on a routed database the resizer has no global routes to rebuffer
  from (RSZ-0074). Within a round, the nets it creates are timed on wire-load models (EST-0027), which its
  5 ps setup margin covers.
* The ECO reroutes every net of a cell whose pins changed nets. A hold buffer changes the net on its sink's
  input, so the sink's output and clock nets are rerouted too: 1,731 nets for 346 cells in run r19's first round.
  Rerouting only the nets that changed would be enough.
* Run r1's reports were lost with the machine it ran on, and the databases of runs r5 to r8 and r16 were
  not kept.

## Documents

The behaviour, number formats and implementation are in [the specification](doc/specification.rst), the
ports and registers in [the interface specification](doc/interface.rst), the review findings in
[the design review](doc/design_review.rst), and what the SoC must provide in
[the integration notes](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Building

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys (with
read_slang), SBY with Yices, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is not
committed.

| command | what it does |
|---|---|
| `.ci/run` | the test command of CI: `make ci` after a check of the tools |
| `make ci` | symbol table check, `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement, the four-state reset simulation, the floorplan check and its fault, the latency check, and `signoff run --early` on the placed database |
| `make bench` | the 12 runs of the testbench in Verilator, about 6 s |
| `make place`, `cts`, `global_route`, `route`, `eco`, `finish`, `handoff` | one flow stage each, with a database under `build/iti_canceller/`; a stage reruns when the content of its inputs changes |
| `make signoff THREADS=12` | every stage to GDS and the hand-off views, then `signoff run signoff/iti_canceller.toml --record` and the project's own checks |
| `make handoff-commit` | copies the views that a top reads and the final netlist into `handoff/` |
| `make checks`, `make checks-faults` | the project's own checks, and each of them on a bad input that it must reject |
| `make proof-queue` | the k-induction proof that the surviving mutant of the queue is equivalent |
| `make taps-study` | synthesis at 7, 9 and 11 taps |
| `make buffer-account` | buffers and inverters of the built stages by the step that added them, with area and workload power; about 26 minutes, most of it the gate-level workload run |

Release 1.1 is built by `make signoff THREADS=12` in a clean checkout of `5f77ba9`. Release 1.0 is built the
same way from `df33539`, with `build/` empty, and its views are the ones committed in that commit.

| run | what ran | time | load beside it |
|---|---|---|---|
| r19 | clean `make signoff THREADS=12` of `5f77ba9` (release 1.1) | 62 min | run r18's sign-off (`-j 8`) and buffer account in its first 8 minutes, a CI run (`.ci/run`) in minutes 14 to 23; otherwise idle |
| r16 | clean `make signoff THREADS=12` of `df33539` (release 1.0) | 187 min | sign-off runs of run r14 at 1 to 4 threads |
| r10 | clean `make signoff THREADS=8` of `c1c27dc`, one ECO round | 180 min | not recorded |

Run r16's stages took: placement 21, clock tree 12, global route 29, detailed route 36, ECO 37, hand-off
views 8, sign-off 24 and the project's own checks 9 minutes; run r19's are in `runs/r19.rst`. `.ci/run` passed
in 502 s (8 min 22 s) on a clean checkout of `5f77ba9` with an empty `HOME`, at its own thread count
(placement at 8 threads beside the function checks at `-j 8`), beside run r19's global and detailed route at 12
threads. On release 1.0 it had passed in 1,672 s on a clean checkout of `2d75a9e`, with nothing else running.
