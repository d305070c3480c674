# ITI canceller

`iti_canceller` removes inter-track interference from the equalized read samples of a shingled-recording
drive. It takes four 8-bit samples a cycle, estimates the interference of the adjacent, already decoded
track from that track's LLRs with a 9-tap filter adapted by sign-error LMS, and passes four residuals and
four variances a cycle to the noise-predictive detector. The LLRs sit in an on-block buffer of eight
256x128 SRAMs, refilled over AXI4-Stream, and firmware programs the block over AXI4-Lite. It is hardened
flat in ASAP7 at 1.0 GHz, once, and the SoC places it in each of its two read channels.

<img src="runs/r16/floorplan.png" width="560" alt="Placed cells of run r16 coloured by unit, with the SRAM banks and pin groups">

The picture shows the placed cells of run r16, the release run, coloured by unit, the SRAM row along the
north edge with its bank numbers, and the pin groups. Samples enter on the west, the estimate (blue) and
the variance unit (orange) fill the south, the reader, queue, taps and register file lie below the SRAM
row, the read-data register and word selects (red) stand in the rows east of bank 7, and results leave on
the east. The channels between the SRAMs hold only buffers. The routed layout is `runs/r16/final.png`.
Runs r9 to r16 give the same placement picture, and runs r14 and r16 the same placed database byte for
byte.

## Targets and results

**Release 1.0 is commit `df33539`, signed off: SIGNOFF PASS.** The figures below come from run r16, a
clean `make signoff THREADS=12` of `df33539` (RTL of `22ad4b9`) in an empty build folder, whose sign-off
passed all 29 checks that apply, in both modes at the slow, typical and fast corners, and recorded its
figures in [runs/signoff.csv](runs/signoff.csv) (`runs/r16.rst`). Not applicable: `frozen` (nothing is
frozen), `antenna` (the kit has no antenna rules), `levels` (no hardened block inside), `faults` (none
listed) and `record` (written by this run, not compared). The committed views under [handoff/](handoff/) are
those that run r14 built from the same flow, and the sign-off proved them equal to run r16's.

| requirement | bound | result (run r16 unless named) | source |
|---|---|---|---|
| 1. Function, bit-exact against the model | every output bit | 12 of 12 runs pass; gate-level simulation passes | sign-off bench, gatesim |
| 1. Throughput | 4,000 Msample/s | 4,000 Msample/s over 5 full-rate sectors | bench run `workload` |
| 2. Size | about 50,000 cells, TAPS 7 to 11 | 54,349 cells synthesized at TAPS 9 (taps study on `22ad4b9`: 45,548 at 7, 54,357 at 9, 63,548 at 11); 70,333 placed cells and 4,722 taps routed | sign-off size; `make taps-study`; final report |
| 3. Core clock, setup at the slow corner | 1.0 GHz, slack >= 0 | +1.7 ps in functional mode, +5,787 ps in shift mode; TNS 0 | sign-off slack |
| 3. Read stage and the stage after it, placed | aim +30 ps | +102.9 ps and +372.6 ps (run r10, whose placement run r16 repeats bit for bit) | placement, slow corner |
| 3. Hold, every corner and mode | slack >= 0, aim +5 ps | +36.8 ps slow, +22.9 ps typical, +10.1 ps fast, the same in both modes | sign-off slack |
| 3. Control clock | 500 MHz | +273.8 ps setup, +15.6 ps hold | final report |
| 4. Core insertion delay | <= 350 ps, both corners | 287.0 ps slow, 202.9 ps fast (tree stage: 280.4 and 194.0 against 330) | `make check-clock-tree`, `check-clock-tree-cts` |
| 4. Core skew, SRAMs included | <= 80 ps, both corners | 51.3 ps slow, 44.2 ps fast (tree stage: 39.9 and 35.0 against 60) | `make check-clock-tree`, `check-clock-tree-cts` |
| 4. Clock slew at the clock pins | <= 60 ps | 57.7 ps at most over the 5,100 register clock pins, at the typical corner where the sign-off judges it; the 23 clock gates are not judged (below) | sign-off clocks |
| 5. Sample to residual | <= 4 cycles | 4 | `make check-latency`, and the bench's assertion |
| 5. Tap loop | <= 7 cycles | 5 | `make check-latency`, and the bench's assertion |
| 6. Port budgets and port registers | 400, 400, 550, 900 ps | budgets as specified, met; port skew 28.0 ps | sign-off slack and clocks |
| 7. Outline | 1.4:1 at 54%, fixed at freeze | 216.59 x 154.71 um core, 1.400:1; die 35,132 um2 against the goal of 35,135; 54.4% at the floorplan, 61.1% routed | sign-off goals; floorplan and final reports |
| 7. Routing layers and supply pins | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (no wire on M1, M8 or M9), supply pins on M9 | sign-off routing; `make check-views` |
| 7. Static IR drop | <= 3% per rail, 3 mW per SRAM | 1.24% (8.7 mV) with 74.4 mW on the workload | sign-off ir and power |
| 8. SLVT share | <= 32% of instances | 6.2% (4,393 instances) on the final database, 4.0% placed | `make check-vt` |
| 9. Stage balance | spread <= 100 ps | 76.7 ps on the final database (V1 +1.7 ps to E2 +78.4 ps) | `make check-stage-slack` |
| 10. Register fanout | <= 16 sinks after placement | 10 | `make check-fanout` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85%, and 70% in control | 96.7% and 100%, the one survivor proven equivalent | sign-off mutants; `make proof-queue` |
| DRC and LVS | clean | no violation; LVS clean on the cells' pins (the kit has no LVS deck, the SRAMs are black boxes) | sign-off drc and lvs |
| Hand-off views | committed and equal to the built ones | LEF, slow and fast Liberty, SDC of both modes committed under `handoff/`, equal to the built ones (5 of 5) | sign-off rebuilt; `make check-views` |

Flat timing across a hierarchy does not apply: the block is one flat level with no hardened partition,
so the sign-off's own timing of the block is the whole of it.

## Closed and open

| piece of work | state |
|---|---|
| Trial netlist, first full pass, second review of the plan | done in earlier stops (run r5 signed with its misses listed) |
| Amendment A1, registered read data | done: RTL, model, vectors, specification and interface; findings R17 to R20 tested by the `handover` and `sectors` runs; RTL freeze at `22ad4b9` because of run r5's final timing report (-31.7 ps on 24 SRAM-to-aligner endpoints) |
| Setup on the read path | closed: +0.8 ps signed in runs r9 and r10, read stage +102.9 ps placed |
| Setup after the ECO | closed: runs r11 and r12 lost 47.5 and 22.0 ps on a net that the ECO's slew repair split with BUFx2 cells, run r13 missed by 0.026 ps; with the 5 ps margin of `dc1c99d`, +1.7 ps signed in runs r14 and r16 |
| Amendment A2, clock tree | closed for insertion and skew (run r16 above); the trunk rule was tried and taken off (below) |
| Data slew | closed: no pin over the limit at sign-off since run r9 |
| Clock slew at the typical corner | closed: 71.46 ps on 20 pins in run r10; fixed in `2bbed5a`; 57.7 ps at most since run r11 |
| Hold margin | closed: +10.1 ps or more at every corner in both modes (run r16) |
| ECO stage that adds cells | done: hold buffers, slew buffers with strong cells only, and sizing, routed clean in three rounds on extracted parasitics |
| Surviving mutant | closed: equivalent, proven by k-induction (`make proof-queue`, 3 covers reached, and a fault case that fails) |
| Channel rule (R21) | done: the channels are exclusive regions for buffers, judged by `make check-floorplan` with a fault case |
| Hand-off views | closed: built by `make handoff`, committed by `make handoff-commit`, judged equal by the sign-off and checked by `make check-views` |
| Closure to SIGNOFF PASS | closed: run r16, SIGNOFF PASS at `df33539` with `--record` |
| Release 1.0 | made: commit `df33539`; `signoff run --release` passed on run r16's build (SIGNOFF PASS, 30 checks), as it did on run r14's |

[signoff/pending](signoff/pending) is empty: no item is open.

Open items:

* No item of the sign-off is open.
* The trunk rule of amendment A2 (double width and spacing on the clock trunk) is not applied: the tree
  builder's own rule stopped the repair with ODB-0445, and a rule applied after the repair stopped the
  global router with GRT-0228 (run r9). The tree meets its targets without it.
* The clock-tree arcs that `write_timing_model` puts in the Liberty views are neither the earliest nor the
  latest register arrival (at the slow corner, 182.7 and 250.5 ps against 235.7 and 287.0 ps), and the
  cause was not found. The integration notes give the arrivals (`scripts/clock_arrivals.tcl`, run r14)
  for the top to balance against.

Weaknesses found and not mended:

* The 23 clock gates of `clk` hang on the root net `clknet_0_clk` (25 loads over 85 um), because the
  tree step moves each gate two levels up. Their clock pins see 105 to 192 ps of slew at the typical
  corner (runs r9 and r11, `scripts/clock_slew_typical.tcl`). The sign-off judges the 5,100 register clock
  pins, not the gates', and the tree's insertion and skew pass, but the gates' own timing rests on slow
  edges.
* Setup at the slow corner is met by +1.7 ps, on the `init_tap` to `v1_square` paths, so the block has
  almost no setup margin at 1.0 GHz beyond the 30 ps of clock uncertainty and the derates in the
  constraints.
* The placer puts the read-data register and word selects east of bank 7, up to 190 um from banks 0 and 4,
  not under the middle of the row as planned. The read stage still had +102.9 ps after placement.
* The output registers of `det_residual` sit at the east edge, up to 182 um from the estimate stage that
  feeds them; such nets are the ones that the routed slew repair splits (run r11).
* The flow's two-corner sessions warn that some cells of the fast corner's library lack arcs of the slow
  corner's (STA-1111), so the flow's own fast-corner figures are estimates. The sign-off times one corner
  at a time; in run r14 the flow's final setup and fast-corner hold equalled the sign-off's to 0.1 ps, and
  its slow-corner hold read 3.4 ps less than the sign-off's.
* In functional mode the flow leaves `scan_en` free with no outside delay, so that shift paths get hold
  repair; its at-speed timing is not a target.
* The clock-tree check judges insertion and skew on the tree's own delays, without the 5% derates of the
  slack analysis.
* The latency check fails only on a path longer than its bound, and the stage check judges only the
  spread of the stage slacks. The scan check finds a reordered chain only by comparing with the flow's own
  chain report.
* The `handover` run checks the least commit time for two fill situations only, and a one-cycle-early
  start beat is caught by the head-sign check rather than by the underrun flag.
* The ECO repairs setup by sizing only: on a routed database the resizer has no global routes to rebuffer
  from (RSZ-0074). Within a round, the nets it creates are timed on wire-load models (EST-0027), and the
  extraction after a round read 1.0 to 4.9 ps less than the round's estimate (runs r13 and r14), which its
  5 ps margin covers.
* The ECO reroutes every net of a cell whose pins changed nets. A hold buffer changes the net on its sink's
  input, so the sink's output and clock nets are rerouted too: 898 nets for 67 cells in run r16's first
  round. Rerouting only the nets that changed would be enough.
* Only the ECO stage has its make recipe among its stamped inputs; a change to another stage's recipe
  alone does not rerun that stage.
* The GDS and SPEF files carry the time they were written, so their checksums change with each build
  (runs r9 and r10, r14 and r16).
* Run r1's reports were lost with the machine it ran on, and the databases of runs r5 to r8 were not kept.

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
| `make handoff-commit` | copies the views that a top reads into `handoff/` |
| `make checks`, `make checks-faults` | the project's own checks, and each of them on a bad input that it must reject |
| `make proof-queue` | the k-induction proof that the surviving mutant of the queue is equivalent |
| `make taps-study` | synthesis at 7, 9 and 11 taps |

On this machine a clean `make signoff THREADS=12` took 187 minutes (run r16, the release run, beside sign-off
runs at 1 to 4 threads): placement 21, clock tree 12, global route 29, detailed route 36, ECO (three rounds)
37, hand-off views 8, sign-off 24 and the project's own checks 9 minutes. A clean `make signoff THREADS=8` of
`c1c27dc` took 180 minutes (run r10) with one ECO round. `.ci/run` passed in 1,672 s (27 min 52 s) on a clean
checkout of `2d75a9e` with an empty `HOME`, at its own thread count (placement at 8 threads beside the
function checks at `-j 8`), with nothing else running.
