# ITI canceller

`iti_canceller` removes inter-track interference from the equalized read samples of a shingled-recording
drive. It takes four 8-bit samples a cycle, estimates the interference of the adjacent, already decoded
track from that track's LLRs with a 9-tap filter adapted by sign-error LMS, and passes four residuals and
four variances a cycle to the noise-predictive detector. The LLRs sit in an on-block buffer of eight
256x128 SRAMs, refilled over AXI4-Stream, and firmware programs the block over AXI4-Lite. It is hardened
flat in ASAP7 at 1.0 GHz, once, and the SoC places it in each of its two read channels.

<img src="runs/r9/floorplan.png" width="560" alt="Placed cells of run r9 coloured by unit, with the SRAM banks and pin groups">

The picture shows the placed cells of run r9 coloured by unit, the SRAM row along the north edge with its
bank numbers, and the pin groups; runs r10 and r11 placed every cell at the same place. Samples enter on
the west, the estimate (blue) and the variance unit (orange) fill the south, the reader, queue, taps and
register file lie below the SRAM row, the read-data register and word selects (red) stand in the rows east
of bank 7, and results leave on the east. The channels between the SRAMs hold only buffers. The routed
layout is `runs/r9/final.png`.

## Targets and results

The block is **not signed off**, and release 1.0 has not been made. The figures below come from run r10,
a clean `make signoff THREADS=8` of commit `c1c27dc` (RTL of `22ad4b9`), whose routed database passed
every check of the sign-off but the clock slew at the typical corner: 71.46 ps on 20 clock pins of the
fill buffer's registers, against 60. Run r9 gave the same figures. Run r11 (commit `2bbed5a`, a clean
`make signoff`) took that miss away, as its sign-off confirmed in both modes, but its ECO split a long net
to an output register with a weak buffer and lost 47.5 ps of setup. Run r12 (`f7113e5`, a second ECO
round) brought that to -22.0 ps. Run r13 (`12a598d`, three ECO rounds with strong buffers only) passed
every check of the sign-off but setup, which one endpoint missed by 0.026 ps, and the committed views
(`runs/r13.rst`). `dc1c99d` gives the ECO's setup repair a 5 ps margin; no sign-off has run on it.

| requirement | bound | result (run r10 unless named) | source |
|---|---|---|---|
| 1. Function, bit-exact against the model | every output bit | 12 of 12 runs pass | sign-off bench |
| 1. Throughput | 4,000 Msample/s | 4,000 Msample/s over 5 full-rate sectors | bench run `workload` |
| 2. Size | about 50,000 cells, TAPS 7 to 11 | 54,349 cells synthesized at TAPS 9 (taps study on `22ad4b9`: 45,548 at 7, 54,357 at 9, 63,548 at 11); 70,222 placed cells and 4,722 taps routed | sign-off size; `make taps-study`; final report |
| 3. Core clock, setup at the slow corner | 1.0 GHz, slack >= 0 | +0.8 ps in functional mode, +5,795 ps in shift mode | sign-off slack |
| 3. Read stage and the stage after it, placed | aim +30 ps | +102.9 ps and +372.6 ps | placement, slow corner |
| 3. Hold, every corner and mode | slack >= 0, aim +5 ps | +35.2 ps slow, +22.1 ps typical, +10.0 ps fast, the same in both modes | sign-off slack |
| 3. Control clock | 500 MHz | +262.2 ps setup, +14.9 ps hold | final report |
| 4. Core insertion delay | <= 350 ps, both corners | 280.9 ps slow, 197.9 ps fast (tree stage: 275.3 and 190.1 against 330) | `make check-clock-tree`, `check-clock-tree-cts` |
| 4. Core skew, SRAMs included | <= 80 ps, both corners | 47.0 ps slow, 47.5 ps fast (tree stage: 38.4 and 37.9 against 60) | `make check-clock-tree`, `check-clock-tree-cts` |
| 4. Clock slew at the clock pins | <= 60 ps | **missed: 71.46 ps at typical on 20 register clock pins**; run r11: passed (57.7 ps worst by the probe) | sign-off clocks; `scripts/clock_slew_typical.tcl` |
| 5. Sample to residual | <= 4 cycles | 4 | `make check-latency`, and the bench's assertion |
| 5. Tap loop | <= 7 cycles | 5 | `make check-latency`, and the bench's assertion |
| 6. Port budgets and port registers | 400, 400, 550, 900 ps | budgets as specified, met; port skew 30.1 ps | sign-off slack and clocks |
| 7. Outline | 1.4:1 at 54%, fixed at freeze | 216.59 x 154.71 um core, 1.400:1; die 35,132 um2 against the goal of 35,135; 54.4% at the floorplan, 61.0% routed | sign-off goals; floorplan and final reports |
| 7. Routing layers and supply pins | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (no wire on M1, M8 or M9), supply pins on M9 | sign-off routing; `make check-views` |
| 7. Static IR drop | <= 3% per rail, 3 mW per SRAM | 1.25% (8.7 mV) with 73.9 mW on the workload | sign-off ir and power |
| 8. SLVT share | <= 32% of instances | 6.4% | `make check-vt` |
| 9. Stage balance | spread <= 100 ps | 80.0 ps | `make check-stage-slack` |
| 10. Register fanout | <= 16 sinks after placement | 10 | `make check-fanout` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85%, and 70% in control | 96.7% and 100%, the one survivor proven equivalent | sign-off mutants; `make proof-queue` |
| DRC and LVS | clean | no violation; LVS clean on the cells' pins (the kit has no LVS deck, the SRAMs are black boxes) | sign-off drc and lvs |
| Hand-off views | committed and equal to the built ones | built and checked by `make check-views`; **not committed** | `make handoff`; sign-off rebuilt open |

Flat timing across a hierarchy does not apply: the block is one flat level with no hardened partition,
so the sign-off's own timing of the block is the whole of it.

## Closed and open

| piece of work | state |
|---|---|
| Trial netlist, first full pass, second review of the plan | done in earlier stops (run r5 signed with its misses listed) |
| Amendment A1, registered read data | done: RTL, model, vectors, specification and interface; findings R17 to R20 tested by the `handover` and `sectors` runs; RTL freeze at `22ad4b9` because of run r5's final timing report (-31.7 ps on 24 SRAM-to-aligner endpoints) |
| Setup on the read path | closed: +0.8 ps signed in runs r9 and r10, read stage +102.9 ps placed |
| Setup after the ECO | open: runs r11 and r12 lost 47.5 and 22.0 ps on a net that the ECO's slew repair split with BUFx2 cells; run r13 (`12a598d`) mended that net and missed by 0.026 ps on one other endpoint; the 5 ps margin of `dc1c99d` is not yet signed |
| Amendment A2, clock tree | closed for insertion and skew: 280.9 / 47.0 ps slow and 197.9 / 47.5 ps fast routed; the trunk rule was tried and taken off (below) |
| Data slew | closed: no pin over the limit at sign-off in runs r9 and r10 |
| Clock slew at the typical corner | closed: 71.46 ps on 20 pins in run r10; fixed in `2bbed5a`, and the sign-off of run r11 passed the clock checks in both modes |
| Hold margin | closed: +10.0 ps or more at every corner in both modes (r10) |
| ECO stage that adds cells | done: 18 hold buffers added and routed clean in runs r9 and r10, 39 in run r11; rounds on extracted parasitics since `f7113e5`, three since `12a598d` |
| Surviving mutant | closed: equivalent, proven by k-induction (`make proof-queue`, 3 covers reached, and a fault case that fails) |
| Channel rule (R21) | done: the channels are exclusive regions for buffers, judged by `make check-floorplan` with a fault case |
| Hand-off views | scripts and check done; the views of run r10 were built and checked, and are not committed, because they are not those of a signed database |
| Closure to SIGNOFF PASS and release 1.0 | open: run r13 missed by 0.026 ps of setup on one endpoint, and no view is committed |

Open items:

* Sign-off. No run of the flow at the last commit has been signed. Run r10 misses the clock slew at the
  typical corner, which the flow now mends, and runs r11 and r12 miss setup on one net that the ECO splits.
  `signoff run --release` cannot pass while any item of [signoff/pending](signoff/pending) is open; each
  is listed there with its figure and the state of its fix.
* Run r11's ECO added a BUFx2 24 um from the driver of a 182 um net to an output register, which left it a
  159 um wire of 33.4 fF, 350 ps of slew and -47.5 ps of setup after routing. Run r12's second round added
  another BUFx2 on it (-22.0 ps). Both rounds read the new nets on wire-load models (EST-0027), since a
  round has no parasitics for the nets it makes. `12a598d` bars buffers under four times the unit drive from
  the ECO's slew repair and runs three rounds, which mended that net in run r13.
* The trunk rule of amendment A2 is not applied: the tree builder's own rule stopped the repair with
  ODB-0445, and a rule applied after the repair stopped the global router with GRT-0228 (run r9).

Weaknesses found and not mended:

* The 23 clock gates of `clk` hang on the root net `clknet_0_clk` (25 loads over 85 um), because the
  tree step moves each gate two levels up. Their clock pins see 105 to 192 ps of slew at the typical
  corner (runs r9 and r11, `scripts/clock_slew_typical.tcl`). The sign-off judges the 5,100 register clock
  pins, not the gates', and the tree's insertion and skew pass, but the gates' own timing rests on slow
  edges.
* The placer puts the read-data register and word selects east of bank 7, up to 190 um from banks 0 and 4,
  not under the middle of the row as planned. The read stage still had +102.9 ps after placement.
* The output registers of `det_residual` sit at the east edge, up to 182 um from the estimate stage that
  feeds them; such nets are the ones that the routed slew repair splits (run r11).
* The flow's two-corner sessions warn that some cells of the fast corner's library lack arcs of the slow
  corner's (STA-1111), so the flow's own fast-corner figures are estimates. The sign-off times one corner
  at a time; in runs r9 and r10 the flow's final figures equalled the sign-off's to 0.2 ps.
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
  from (RSZ-0074). Within a round, the nets it creates are timed on wire-load models (EST-0027).
* Until `dc1c99d` the ECO judged a cell changed by its master and place only, so a round that only swapped
  a cell's pins rerouted none of its nets (run r13's third round, on one cell). Run r13's LVS passed.
* Until `12a598d` a stage's make recipe was not among its stamped inputs, so a change to a recipe alone
  did not rerun the stage; only the ECO stage has it now.
* The GDS and SPEF files carry the time they were written, so their checksums change with each build
  (run r10 against r9).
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

On this machine a clean `make signoff THREADS=8` took 180 minutes (run r10, beside the last stages of run
r9 at 6 threads): placement 17, clock tree 11, global route 24, detailed route 44, ECO 31, sign-off 26 and
the project's own checks 9 minutes. `.ci/run` passed in 1,725 s on a clean checkout of `2bbed5a` with an
empty `HOME`, at its own thread count (placement at 8 threads beside the function checks at `-j 8`),
while run r11 used 12 threads for global and detailed routing beside it.
