# ITI canceller

`iti_canceller` removes inter-track interference from the equalized read samples of a shingled-recording
drive. It takes four 8-bit samples a cycle, estimates the interference of the adjacent, already decoded
track from that track's LLRs with a 9-tap filter adapted by sign-error LMS, and passes four residuals and
four variances a cycle to the noise-predictive detector. The LLRs sit in an on-block buffer of eight
256x128 SRAMs, refilled over AXI4-Stream, and firmware programs the block over AXI4-Lite. It is hardened
flat in ASAP7 at 1.0 GHz, once, and the SoC places it in each of its two read channels.

<img src="runs/r33/floorplan.png" width="560" alt="Placed cells of runs r33 and r34 coloured by unit, with the SRAM banks and pin groups">

The picture shows the placed cells of release 1.3 (run r33, byte for byte equal in run r34), coloured by unit, the SRAM
row along the north edge with its bank numbers, and the pin groups. Samples enter on the west. The read
path (red) runs from the pair selects at the foot of the channels to the read-data register below the
west half of the row, and the aligner, mappers and queue (purple) lie beside it. The fill buffer (brown)
stands under the `fill_` pins, the estimate (blue) at the centre, the taps (green) in the east, the
variance unit (orange) along the south, and the register file (pink) in the column east of bank 7 below
the `axil_` pins. The channels between the SRAMs hold only buffers. The routed layout is
`runs/r33/final.png`.

## Targets and results

**Release 1.3 is commit `f05997c`, signed off by run r34.** Run r34 is a clean `make signoff THREADS=12` of
that commit in an empty build folder: SIGNOFF PASS with `--record` (29 checks passed), then `signoff run
--release` on its build, SIGNOFF PASS with 30 checks, `rebuilt` 6 of 6 and `record` 17 of 17
(`runs/r34.rst`). Not applicable: `frozen`, `antenna`, `levels` and `faults`. Every own check passed. The
RTL is that of `4798f18`, and run r34 repeats run r33 (a clean build of `a56efe0`, whose views `36bbe79`
commits) in every figure, view, netlist, GDS and SPEF. The figures below are run r34's. Release 1.3 mends
the fill's sector numbers and the command detection at a control reset, and times shift mode behind the
clock gates ([the release notes](doc/release-notes.rst)).

| requirement | bound | result (run r34 unless named) | source |
|---|---|---|---|
| 1. Function, bit-exact against the model | every output bit | 12 of 12 runs pass; gate-level simulation passes | sign-off bench, gatesim |
| 1. Throughput | 4,000 Msample/s | 4,000 Msample/s over 5 full-rate sectors | bench run `workload` |
| 2. Size | about 50,000 cells, TAPS 7 to 11 | 54,170 cells synthesized at TAPS 9 (taps study on `22ad4b9`: 45,548 at 7, 54,357 at 9, 63,548 at 11); 61,025 placed cells routed | sign-off size; `make taps-study` |
| 3. Core clock, setup at the slow corner | 1.0 GHz, slack >= 0 | +9.5 ps in functional mode, +5,717 ps in shift mode; TNS 0 | sign-off slack |
| 3. Read path, placed | aim +30 ps | read stage +309.3 ps, alignment +38.1 ps, mapping into the queue +35.0 ps (run r20, trial l); run r34 places the read path with the same flow, no read-path cell east of bank 7 | placement, slow corner; `make check-read-path` |
| 3. Hold, every corner and mode | slack >= 0, aim +5 ps | +41.6 ps slow, +24.5 ps typical, +15.0 ps fast, the same in both modes, every scan flop timed in shift mode | sign-off slack; `make check-shift-timing` |
| 3. Control clock | 500 MHz | +44.9 ps setup, +23.1 ps hold | final report |
| 4. Core insertion delay | <= 350 ps, both corners | 275.8 ps slow, 192.6 ps fast (tree stage: 268.2 and 183.6 against 330) | `make check-clock-tree`, `check-clock-tree-cts` |
| 4. Core skew, SRAMs included | <= 80 ps, both corners | 46.2 ps slow, 48.9 ps fast (tree stage: 33.3 and 35.0 against 60) | `make check-clock-tree`, `check-clock-tree-cts` |
| 4. Clock slew at the clock pins | <= 60 ps | 40.7 ps at most over the register clock pins, at the typical corner where the sign-off judges it; the 35 clock-gate clock pins 8.1 to 28.6 ps | sign-off clocks; `make check-gate-slew` |
| 5. Sample to residual | <= 4 cycles | 4 | `make check-latency`, and the bench's assertion |
| 5. Tap loop | <= 7 cycles | 5 | `make check-latency`, and the bench's assertion |
| 6. Port budgets and port registers | 400, 400, 550, 900 ps | budgets as specified, met; port skew 14.7 ps | sign-off slack and clocks |
| 7. Outline | 1.4:1 at 54%, fixed at freeze | 216.59 x 154.71 um core, 1.400:1; die 35,132 um2 against the goal of 35,135; 59.1% routed | sign-off goals and placement |
| 7. Routing layers and supply pins | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (no wire on M1, M8 or M9), supply pins on M9 | sign-off routing; `make check-views` |
| 7. Static IR drop | <= 3% per rail, 3 mW per SRAM | 0.84% (5.9 mV) with 70.89 mW on the workload | sign-off ir and power |
| 8. SLVT share | <= 32% of instances | 3.5% (2,132 instances) on the final database, 5.9% placed | `make check-vt` |
| 9. Stage balance | spread <= 100 ps | 90.9 ps (E1 +9.5 ps to E2 +100.4 ps) on the final database | `make check-stage-slack` |
| 10. Register fanout | <= 16 sinks after placement | 10 | `make check-fanout` |
| Coverage | 90% of lines and branches | passed | sign-off coverage |
| Mutants | 85%, and 70% in control | 96.7% and 100%, the one survivor proven equivalent | sign-off mutants; `make proof-queue` |
| DRC and LVS | clean | no violation; LVS clean on the cells' pins (the kit has no LVS deck, the SRAMs are black boxes) | sign-off drc and lvs |
| Hand-off views | committed and equal to the built ones | LEF, slow and fast Liberty, SDC of both modes and the final netlist committed under `handoff/`; equal to run r34's (6 of 6) | sign-off rebuilt; `make check-views` |

Flat timing across a hierarchy does not apply: the block is one flat level with no hardened partition,
so the sign-off's own timing of the block is the whole of it.

### Release 1.3 against release 1.2.1

Every target that release 1.2.1 met stays met in run r34.

| target | release 1.2.1 (run r30) | release 1.3 (run r34) | state |
|---|---|---|---|
| setup, slow corner | +10.0 ps | +9.5 ps | met (at least +4.2) |
| hold, fast corner | +15.0 ps | +15.0 ps | met |
| workload power | 70.83 mW | 70.89 mW | met (at most 71.2) |
| buffers and inverters, final database | 14,037 | 14,008 | met (at most 16,000) |
| read path east of bank 7 | none | none | met |
| stage spread | 76.9 ps | 90.9 ps | met (at most 100 ps) |
| routed tree, slow / fast | 273.5 / 44.5, 182.3 / 35.0 ps | 275.8 / 46.2, 192.6 / 48.9 ps | met |
| tree stage, slow / fast | 264.6 / 31.7, 165.5 / 18.1 ps | 268.2 / 33.3, 183.6 / 35.0 ps | met |
| clock slew, registers | 48.1 ps | 40.7 ps | met |
| IR drop, SLVT share, port skew | 0.89%, 3.0%, 20.9 ps | 0.84%, 3.5%, 14.7 ps | met |
| placed cells, wire length | 61,252, 470,962 um | 61,025, 471,693 um | |

## Closed and open

| piece of work | state |
|---|---|
| Releases 1.0 and 1.1 | made: commits `df33539` (run r16) and `5f77ba9` (run r19), each SIGNOFF PASS with `--record` and with `--release` |
| Open items moved to `tb/pending` (issue 16, part 0) | closed: `signoff/pending` removed, the sign-off reads `tb/pending` beside the locked testbench |
| Read path placed by design (part 1) | closed: pair selects and write-data drivers held during global placement, `make check-read-path` with a fault case, picture and run record r20 |
| Buffers by cause (part 2) | closed: 21,589 to 14,037 buffers and inverters by `make buffer-account`; the 10,037 of the repair inside timing-driven placement and the 6,875 gain-based buffers before it are gone at their cause, hold buffers on scan stitches 3,816 to 1,538 (run r26); run r30's account counts the same 14,037, drawing 8.53 mW against 8.66 mW |
| Scan order by leaf net (part 2) | closed: the tree stage orders each chain one leaf net at a time, stitches between leaf nets 3,128 to 462, `make check-scan-cts` |
| Power (part 3) | closed: 70.83 mW on the workload against at most 71.2 mW (run r30), by the threshold-voltage stage; release 1.2 had 71.21 mW |
| No margin given away (part 4) | closed: setup +10.0 ps against +4.2 ps and stage spread 76.9 ps against 100 ps (run r30); every other figure of release 1.1 holds |
| Release 1.2 | made: commit `335debd`, run r27, SIGNOFF PASS with `--record` and with `--release`, three targets missed |
| Release 1.2.1 | made: commit `96fe2ac`, run r30, SIGNOFF PASS with `--record` and with `--release`, every target met |
| Fill 6 or 7 sectors behind the sample side (issue 23, part 1) | closed: sector numbers of 5 bits, compared as signed 5-bit differences, in the fill, the reader, the entry tags and the sample side (`4798f18`); the fill may lag by 13 sectors (specification, Fill port). The `underrun` run's cases at a lag of 7 and at the limit of 13 with the reader a sector ahead fail on release 1.2.1's RTL (`fill_tready` at cycle 19,758) and pass |
| Commands at control edge 3 of a control reset (issue 23, part 2) | closed: detection from the first core cycle of the reset, masked from the second (`4798f18`). The `reset_ctl` run's commit, clears and snapshot written at edge 3 fail on release 1.2.1's RTL (`COMMAND` read at cycle 3,280) and pass |
| Shift-mode timing behind clock gates (issue 23, part 3) | closed: shift mode holds the scan flops' SE pins and leaves `scan_en` free (`7791922`); `make check-shift-timing` fails on release 1.2.1's shift SDC (2,208 of 5,094 scan flops untimed at SI, 2,169 at D) and passes; shift-mode hold is now judged on every scan flop |
| Release 1.3 layout and sign-off (issue 23) | made: commit `f05997c`, run r34, a clean `make signoff THREADS=12` with SIGNOFF PASS with `--record` and with `--release`, every own check passed, every target of release 1.2.1 still met; new layout first built by run r33 |
| Least commit time, held commit, port rules (issue 24) | closed: the specification derives the least commit time once for TAPS 7 to 11 and a fill that pauses (8 and 9 core cycles), states the reader's bound against such a fill, the cycle in which a beat acts and that a held commit waits for a begin other than a forced one; the interface, integration notes and design review refer to it |

[tb/pending](tb/pending) is empty. After run r27 it held release 1.2's three missed targets (power, setup
and stage spread). The threshold-voltage stage met them in run r29 and the release run r30, and the rows
were removed in `8171717`. How each was approached before that is in `runs/r26.rst` to
`runs/r29.rst`: buffering on placed wires, the balance in front of the early drivers and the hold repairs
took release 1.2 from 73.88 to 71.21 mW, and setup margin at global route and more ECO rounds left setup
at +2.2 ps, because the ECO can only size and swap pins on the routed database.

One item of the plan stays open outside `tb/pending`: the trunk rule of amendment A2 (double width and
spacing on the clock trunk) is not applied. The tree builder's own rule stopped the repair with ODB-0445,
and a rule applied after the repair stopped the global router with GRT-0228 (run r9). The tree meets its
targets without it.

Weaknesses found and not mended:

* The flow times both corners in one session, and the sign-off one corner a session. The input delays
  then count from another register, and the sign-off read the worst input hold path 7.8 ps lower than
  the flow in run r23. The ECO gives the registers behind the data inputs 5 ps of extra hold uncertainty
  for it, a correction measured on one run.
* The routed database loses about 25 ps of setup against global route on nets that route long near the
  middle of the row (19 pins over the slew limit before the ECO, up to 381 ps against 320).
* The ECO repairs setup by sizing and pin swaps only: on a routed database the resizer has no global
  routes to rebuffer from (RSZ-0074). Its rounds swung between -0.0 and +2.5 ps in run r26.
* The threshold-voltage stage times each swap through the cell and its drivers only, in setup and, since
  run r32 lost 0.14 ps of hold through a driver, in hold. A register's lighter clock pin moves the arrivals
  of its leaf, which only the stage's closing figures of worst setup and hold judge. It times the slow and fast corners; the typical corner is left to the sign-off (+24.5 ps of hold
  in run r34). Its 8 ps setup target and 40 ps floor were set once, from the sign-off's agreement with the
  ECO's extraction and the stage spread, and no other values were run.
* The stage's closing test (no slew or capacitance violation, worst setup and hold not under where they
  were or their marks) is seen to fail only on its hold limit: `make check-vt-stage-fault` moved 2 cells
  of the 20 worst hold paths to SLVT, and hold fell from +15.0 to +14.2 ps (run r30's build). Its swaps
  are timed one at a time, so the stage takes 11 to 21 minutes at any thread count, and its fault case as
  long.
* The read path's 30 ps at placement on the mapping stage comes from 35 ps of extra setup uncertainty on
  the read path's registers during the placement repair: the stage is 20 cells of logic, and placement
  alone gained 3 ps there.
* The check of the read path judges only the column east of bank 7; centroids and distances are printed
  without limits, and reader cells off the data path (2 of them east of bank 7 in run r34) are counted
  but not judged.
* One leaf net took a BUFx2 in each of the balance's last three rounds and stayed early (run r23).
* The flow's two-corner sessions warn that some cells of the fast corner's library lack arcs of the slow
  corner's (STA-1111), so the flow's own fast-corner figures are estimates.
* In functional mode the flow leaves `scan_en` free with no outside delay, so that shift paths get hold
  repair; its at-speed timing is not a target.
* The clock-tree check judges insertion and skew on the tree's own delays, without the 5% derates of the
  slack analysis.
* The views' clock-tree arcs assume a sharp edge at the clock pin; a top that drives the pin like the
  constraints' BUFx2 finds the sinks later at the slow corner. The arc check runs the timing engine that
  wrote the views, so it catches a stale or edited view but not an error of the engine.
* The clock-gate slew check's fault case moves a gate in a copy of the tree stage's database, with
  estimated parasitics, because a moved gate in the routed database has no extraction.
* The buffer account finds a cell's step by its name in the stage databases and its class by the first
  matching rule. Its power leaves out glitches and counts each SRAM with its Liberty view alone. In
  run r30's account the activity is that build's own gate-level workload run; in run r26's it was the SAIF
  of an earlier build of the same synthesized netlist.
* The latency check fails only on a path longer than its bound. The scan check finds a reordered chain
  only by comparing with the flow's own chain report.
* The `handover` run measures the least commit time at TAPS 9 with the fill idle and with a fill that
  writes a word in every cycle (5 and 7 core cycles). The least commit time against a fill that pauses (8
  core cycles at TAPS 7 to 9, 9 at TAPS 10 and 11) is derived in the specification, and no run checks it. A
  one-cycle-early start beat is caught by the head-sign check rather than by the underrun flag.
* The testbench runs at TAPS 9, the built configuration, and make has no TAPS 11 run. The `underrun` and
  `reset_ctl` runs were run once at TAPS 11 outside make, in a copy with the generator's and the top's
  TAPS set to 11: they passed on release 1.3's RTL and failed on release 1.2.1's (`fill_tready` at cycle
  19,760, `COMMAND` read at cycle 3,292). The generator's other runs assume 9 taps. Beyond the fill's
  limit of 13 sectors the design's behaviour is not specified.
* The shift SDC picks the scan flops by cell name (`SDF*`), while `make check-shift-timing` finds them by
  their SI pin, so a scan cell of another name would be caught by the check only. The flops' own SE pins
  are constant in both sign-off modes, so only the flow, with `scan_en` free, times them. In shift mode
  `scan_en` is timed against `clk`, although it also reaches the `ctl_clk` gates, which assumes that the
  tester drives both clocks in phase. The check reads the hand-off netlist at the slow corner without
  parasitics. Its reset-bound part has no fault case in make; it was seen to fail on an SDC without the
  bound.
* In runs r31 to r34 the first ECO round's incremental detailed route stopped with DRT-1231 on an
  untouched scan stitch, and every signal net was routed again in a session of its own. Why the pin lost
  its access point was not found.
* The ECO reroutes every net of a cell whose pins changed nets.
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
| `make ci` | symbol table check, `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement, the four-state reset simulation, the floorplan check and the read-path check with their faults, the latency check, and `signoff run --early` on the placed database |
| `make bench` | the 12 runs of the testbench in Verilator, about 6 s |
| `make place`, `cts`, `global_route`, `route`, `eco`, `vt`, `finish`, `handoff` | one flow stage each, with a database under `build/iti_canceller/`; a stage reruns when the content of its inputs changes |
| `make signoff THREADS=12` | every stage to GDS and the hand-off views, then `signoff run signoff/iti_canceller.toml --record` and the project's own checks |
| `make handoff-commit` | copies the views that a top reads and the final netlist into `handoff/` |
| `make checks`, `make checks-faults` | the project's own checks, and each of them on a bad input that it must reject |
| `make check-read-path` | the read path's placement on the placed database: register centroids, cells east of bank 7 (its failure), each bank's longest pin-to-register distance and the net length |
| `make check-scan-cts` | every chain shifted on the tree stage's netlist against the order that the tree stage wrote |
| `make proof-queue` | the k-induction proof that the surviving mutant of the queue is equivalent |
| `make taps-study` | synthesis at 7, 9 and 11 taps |
| `make buffer-account` | buffers and inverters of the built stages by the step that added them, with area and workload power; about 26 minutes, most of it the gate-level workload run |

Release 1.3 is built by `make signoff THREADS=12` in a clean checkout of `f05997c` with `build/` empty.
Release 1.2.1 is built the same way from `96fe2ac`, release 1.2 from `335debd`, release 1.1 from `5f77ba9` and release 1.0 from
`df33539`; the views of each are the ones committed in its commit.

| run | what ran | time | load beside it |
|---|---|---|---|
| r34 | clean `make signoff THREADS=12` of `f05997c` (release 1.3) | 77 min | a CI run (`.ci/run`) beside its threshold-voltage and finishing stages; otherwise idle |
| r33 | clean `make signoff THREADS=12` of `a56efe0` (candidate of release 1.3) | 92 min | short diagnosis runs of run r32; otherwise idle |
| r30 | clean `make signoff THREADS=12` of `96fe2ac` (release 1.2.1) | 126 min | a CI run (`.ci/run`) in its first 12 minutes, the threshold-voltage fault case and the buffer account's workload simulations from minute 83 to 111; otherwise idle, and still slower than run r27 in routing (19 against 9 min) and the ECO (38 against 24) |
| r27 | clean `make signoff THREADS=12` of `335debd` (release 1.2) | 61 min | run r26's sign-off (`-j 3`) and own checks until minute 27, a CI run (`.ci/run`) from minute 21 to 28; otherwise idle |
| r19 | clean `make signoff THREADS=12` of `5f77ba9` (release 1.1) | 62 min | run r18's sign-off (`-j 8`) and buffer account in its first 8 minutes, a CI run (`.ci/run`) in minutes 14 to 23; otherwise idle |
| r16 | clean `make signoff THREADS=12` of `df33539` (release 1.0) | 187 min | sign-off runs of run r14 at 1 to 4 threads |
| r10 | clean `make signoff THREADS=8` of `c1c27dc`, one ECO round | 180 min | not recorded |

Run r34's stages are in `runs/r34.rst`. `.ci/run` passed in 363 s on a clean checkout of `f05997c` with an
empty `HOME`, beside run r34's threshold-voltage stage. On release 1.2.1 it had passed in 718 s beside
run r30's first stages, on release 1.2 in 431 s, on release 1.1 in 502 s and on release 1.0 in 1,672 s.
