Runs
====

Each run that decided something has a record here, with short report
excerpts in a folder of its own. Figures in the other documents name the run
that made them.

.. list-table::
   :header-rows: 1
   :widths: 6 12 30 52

   * - run
     - commit
     - what ran
     - result and decision
   * - r1
     - before ``8e1cf61``
     - first netlist through placement
     - Placed ``clk`` setup -39.5 ps, inside the -50 ps bound. The worst
       stages (reader alignment -39.5 ps, V1 and V2 -17 to -18 ps) got kept
       select, step and scale copies in the RTL, which ``8e1cf61`` holds.
       Its reports were lost with the machine it ran on and are not kept
       here.
   * - r2
     - ``8e1cf61``
     - placement of the changed RTL
     - Stopped when the machine was replaced, with no result. Run r3 repeats
       it.
   * - r3
     - ``95ddd94``
     - placement, clock tree, global route (``runs/r3.rst``)
     - Placed -14.5 ps. The tree showed a gating-check miss of 72 ps at the
       fill skid buffer's clock gates, whose enable came from
       ``fill_tvalid``, and 82 ps of skew. The gate enables moved to
       registers, and the tree got a leaf balance step.
   * - r4
     - ``3cc064b``
     - placement, clock tree with leaf balance, global route
       (``runs/r4.rst``)
     - Placed -17.9 ps, skew 33 ps, but 355 ps of insertion at the slow
       corner, set by the trees below the clock gates. The repaired design,
       routed again from the start, lost 174 ps on the SRAM read paths.
       Clock gates moved up the tree, and the repaired routes are now kept.
   * - r5
     - ``3cc064b``, flow ``530e04a``
     - clock tree, global and detailed route, ECO, GDS, sign-off
       (``runs/r5.rst``)
     - Routed with no violation. Final setup -31.7 ps on the SRAM read path,
       hold met at both corners, insertion 359.1 ps and skew 89.3 ps at the
       slow corner. The full sign-off's failing items stand in
       ``signoff/pending``.
   * - r6
     - ``22ad4b9``, flow ``fa83d13``
     - placement to detailed route, stopped there (``runs/r6.rst``)
     - Registered read data, SLVT tree, channel buffers and slew margins.
       Placed -8.0 ps, tree 258.7 ps and 37.3 ps at the slow corner, global
       route -1.1 ps with no slew left. The channels held 131 logic cells,
       so they became exclusive regions for buffers.
   * - r7
     - ``c38ab3a``
     - release attempt, stopped in detailed routing (``runs/r7.rst``)
     - The channel fences pushed the ``fill_`` input buffers below the SRAM
       row, 90 um from their pins: -83.3 ps on the fill port at global
       route. Legalization now moves such buffers into the nearest channel.
   * - r8
     - ``dcc9c42``
     - release attempt, stopped after placement (``runs/r8.rst``)
     - The fix missed buffers that stand above an SRAM rather than on it,
       which is where the fill pins put them.
   * - r9
     - ``c622569``, from detailed route ``c1c27dc``
     - release: ``make signoff THREADS=12`` from a clean checkout, restarted
       after global route and after the session's end (``runs/r9.rst``)
     - Placed -8.0 ps, tree 262.8 ps and 32.4 ps at the slow corner. Global
       route stopped with GRT-0228 with the trunk rule on the clock nets;
       ``7234607`` takes the rule off. Routed with no violation, and the ECO
       added 18 hold buffers and routed them clean. Sign-off: setup +0.8 ps,
       hold at least +10.0 ps, data slew and the routed tree within their
       limits, but 71.46 ps of clock slew at the typical corner on 20 fill
       registers, behind leaf buffers up to 73 um from them.
   * - r10
     - ``c1c27dc``
     - ``make signoff THREADS=8`` from a clean checkout, 180 minutes
       (``runs/r10.rst``)
     - Every figure and view equal to r9's; the flow repeats at 6, 8 and 12
       threads. SIGNOFF FAIL on the clock slew at the typical corner and on
       three pending rows whose items now pass, which were removed.
   * - r11
     - ``2bbed5a``
     - ``make signoff THREADS=12`` from a clean checkout (``runs/r11.rst``)
     - Leaf buffers moved to their registers: register clock slew at the
       typical corner at most 57.7 ps by the probe. The ECO's slew repair
       split a 182 um net with a BUFx2 that was left a 159 um wire: -47.5 ps
       of setup and 350.5 ps of slew after routing, which the sign-off
       confirmed; its clock checks passed. The ECO now runs in two rounds
       (``f7113e5``).
   * - r12
     - ``f7113e5``
     - ECO, finish, views and sign-off from run r11's routed database
       (``make signoff THREADS=8`` in a copy of r11's folder,
       ``runs/r12.rst``)
     - The second round split the same net again with a BUFx2, read on
       wire-load models: slew within the limit, setup -22.0 ps. The ECO's
       slew repair now uses no buffer under four times the unit drive, in
       three rounds (``12a598d``).
   * - r13
     - ``12a598d``
     - ECO, finish, views and sign-off from run r11's routed database
       (``make signoff THREADS=8`` in a copy of r12's folder,
       ``runs/r13.rst``)
     - Three ECO rounds with strong buffers mended the long net. Sign-off:
       every check passed but setup, -0.026 ps on one endpoint, and the
       views, not committed. The ECO's setup repair gets a 5 ps margin
       (``dc1c99d``).
   * - r14
     - ``76958b6`` (flow of ``dc1c99d``), then ``df33539``
     - ECO, finish, views and sign-off from run r11's routed database
       (``make signoff THREADS=6`` in a copy of r11's stages,
       ``runs/r14.rst``)
     - The margin made the first ECO round swap 18 cells to a faster
       threshold voltage: setup +1.7 ps after extraction. Its views were
       committed and the pending list emptied (``df33539``); its sign-off
       at that commit: SIGNOFF PASS, without ``--record``.
   * - r15
     - ``76958b6``
     - ``make signoff THREADS=8`` from a clean checkout
     - Stopped in detailed routing once run r14 showed that the views were
       the last open item; run r16 took its place at the commit that holds
       them. No record.
   * - r16
     - ``df33539``
     - release: ``make signoff THREADS=12`` from a clean checkout with an
       empty build folder (``runs/r16.rst``)
     - 187 minutes. SIGNOFF PASS with ``--record`` (29 passed), and every
       own check passed. Equal to run r14 in every figure, view and
       netlist. Release 1.0.
   * - r17
     - ``2571d72``, checks of ``532c1f0``
     - ``make handoff THREADS=12`` from an empty build folder, then
       ``signoff run`` (``runs/r17.rst``)
     - Clock gates on drivers of their own: gate clock slew 10.5 to 30.7 ps
       at the typical corner, against 105 to 192 ps. SIGNOFF PASS, but hold
       +4.6 ps at the fast corner on an input path, under the +5 ps aim.
       The ECO's hold margin went to 15 ps.
   * - r18
     - ``60f441c``
     - ECO, finish and views on run r17's routed database, then
       ``signoff run`` (``runs/r18.rst``)
     - SIGNOFF PASS, hold +8.7 ps at the fast corner, setup +4.2 ps. Its
       views and netlist are committed in ``5f77ba9``.
   * - r19
     - ``5f77ba9``
     - release: ``make signoff THREADS=12`` from a clean checkout with an
       empty build folder (``runs/r19.rst``)
     - 62 minutes. SIGNOFF PASS with ``--record`` (29 passed) and with ``--release``, and every own check passed. Equal to run r18 in 93 of 94 sign-off figures, every view, the netlist, the GDS and the SPEF. Release 1.1.
   * - r20
     - ``5f77ba9`` with one setting changed a trial
     - placement trials a to m, three of them through the tree stage and one
       to global route (``runs/r20.rst``)
     - The read path's cells follow the SRAM pins east of bank 7, and the
       gain-based buffering before and inside timing-driven placement makes
       most of the buffers. Pair selects and write-data drivers are held
       during global placement, and the placement repair buffers on placed
       wires alone: read path off the east column, mapping stage +35.0 ps,
       10,835 buffers and inverters placed against 15,684.
   * - r21
     - ``a41dc3f``
     - ``make signoff THREADS=12`` in the working folder, stopped in detailed
       route (``runs/r22.rst``)
     - Global route -2.8 ps after its repair, 14,864 buffers and inverters.
       Stopped for the scan order of ``08a38bc``.
   * - r22
     - ``08a38bc``, ECO of ``9bbce9b``
     - from the tree stage of run r21's placement to the sign-off
       (``runs/r22.rst``)
     - The ECO's delay cells between locked cells left 137 routing
       violations; with buffers it routed clean. SIGNOFF FAIL on setup,
       -4.1 ps, and on the committed views. 72.27 mW, of which the leaf
       balance's driver copies 1.57 mW.
   * - r23
     - ``9bbce9b``
     - from the tree stage of run r21's placement to the sign-off
       (``runs/r23.rst``)
     - Balance by a BUFx2 in front of each early driver: clock power 5.73 to
       4.69 mW, workload 71.21 mW. Global route +3.2 ps. SIGNOFF FAIL on
       setup, -1.9 ps after three ECO rounds, and on the committed views;
       hold +7.3 ps on the input from ``fill_tdata``.
   * - r24
     - ``b0f414f``
     - ECO on run r23's routed database, stopped in its third round
       (``runs/r23.rst``)
     - No result; replaced by run r25 with the input hold uncertainty of
       ``0b34042``.
   * - r25
     - ``0b34042``
     - ECO in five rounds on run r23's routed database, stopped at the views
       (``runs/r26.rst``)
     - The fifth round's pin swap took setup from +2.2 to -0.0 ps once
       extracted.
   * - r26
     - ``a107d7b``
     - the same ECO keeping its best round, views, ``signoff run`` and the
       own checks (``runs/r26.rst``)
     - Kept the fourth round: setup +2.2 ps, hold +12.3 ps, 71.21 mW, 14,037
       buffers and inverters. Every sign-off check passed but ``record``
       (compared with release 1.1's figures); stage spread 128.0 ps. Its
       views and netlist are committed in ``335debd``.
   * - r27
     - ``335debd``
     - release: ``make signoff THREADS=12`` from a clean checkout with an
       empty build folder (``runs/r27.rst``)
     - 61 minutes. SIGNOFF PASS with ``--record`` (29 passed) and with
       ``--release`` (30 passed). Equal to run r26 in every figure, view,
       netlist, GDS and SPEF. Every own check passed but the stage balance,
       128.0 ps. Release 1.2.
   * - r28
     - ``fe1e894``
     - threshold-voltage stage on run r27's ECO result, combinational cells
       only, to the sign-off (``runs/r28.rst``)
     - Setup +2.2 to +10.0 ps, hold +15.0 ps, 71.01 mW. Stage spread 118.6
       ps: E2's logic is all RVT, so only its registers can give its slack
       back. SIGNOFF FAIL on the committed views only.
   * - r29
     - ``fe1e894``
     - the same stage with registers, to the sign-off (``runs/r29.rst``)
     - Setup +10.0 ps, hold +15.0 ps, 70.83 mW, stage spread 76.9 ps, every
       own check passed. SIGNOFF FAIL on the committed views only; its views
       and netlist are committed in ``8171717``.
   * - r30
     - ``96fe2ac``
     - release: ``make signoff THREADS=12`` from a clean checkout with an
       empty build folder (``runs/r30.rst``); an earlier release run of
       ``8171717`` was cut off by a machine restart and its build lost
     - 126 minutes. SIGNOFF PASS with ``--record`` (29 passed) and with
       ``--release`` (30 passed), every own check passed. Equal to run r29
       in every figure and committed view. The threshold-voltage stage's
       closing test refused its fault case. Release 1.2.1.
   * - r31
     - ``4798f18``
     - ``make signoff THREADS=12`` from a clean checkout with an empty build
       folder, stopped in the ECO's first round (``runs/r31.rst``)
     - First layout of the RTL with 5-bit sector numbers: routed with no
       violation, setup -10.3 ps before the ECO. The round's detailed route
       stopped with DRT-1231 on a pin that it had not touched, and the
       reroute in the same session stalled at 198 violations. A reroute of
       the round's global routes in a session of its own routed clean on a
       copy, which ``a52e6ef`` makes the ECO's answer.
   * - r32
     - ``1cdd792``
     - ``make signoff THREADS=12`` from a clean checkout with an empty build
       folder, stopped in the threshold-voltage stage (``runs/r32.rst``)
     - The ECO's five rounds routed clean (setup +5.1 ps, hold +15.0 ps).
       The threshold-voltage stage's closing test refused 0.14 ps of lost
       hold on a scan stitch whose register also drives a recovered AND4.
       ``2989443`` guards the hold slack through each swapped cell's
       drivers; on a copy the stage then passed, setup +9.5 ps.
   * - r33
     - ``a56efe0``
     - ``make signoff THREADS=12`` from a clean checkout with an empty build
       folder, then ``signoff run --release`` from a checkout of ``36bbe79``
       (``runs/r33.rst``)
     - 92 minutes. 28 checks passed, ``rebuilt`` failed on release 1.2.1's
       committed views; ``make check-shift-timing`` failed on
       ``ctl_rst_last/D``, which only the reset bound times and which
       ``36bbe79`` counts apart. Its views and netlist are committed in
       ``36bbe79``, whose ``--release`` run on this build passed (30
       checks, record 17 of 17).
   * - r34
     - ``f05997c``
     - release: ``make signoff THREADS=12`` from a clean checkout with an
       empty build folder (``runs/r34.rst``)
     - 77 minutes. SIGNOFF PASS with ``--record`` (29 passed) and with
       ``--release`` (30 passed), every own check passed. Equal to run r33
       in every figure, view, netlist, GDS and SPEF. Release 1.3.

Figures
-------

Setup at the slow corner and hold at both corners are those of the flow's
timing at the last stage reached, on extracted parasitics for a routed run.
For runs r9 on, which reached the sign-off, they are the sign-off's, the
worst of both modes, and insertion delay and skew are those of
``make check-clock-tree`` on the final database. Otherwise insertion delay
and skew are those of the core tree at the slow and the fast corner at the
stage named. A dash marks a figure that the run did not measure or whose
report was not kept.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS slow / fast (ps)
     - insertion / skew, slow and fast (ps)
     - overflow
     - DRC
     - cells, utilization
   * - r1
     - placement
     - -39.5 / -
     - - / -
     - -
     - -
     - -
     - -
   * - r3
     - global route (placed figures)
     - -14.5 / -167.9
     - - / 4.1
     - 313.0 / 82.2 slow
     - 0
     - -
     - 53,442 synthesized
   * - r4
     - global route (placed figures)
     - -17.9 / -
     - - / -
     - 355.3 / 33.2 slow
     - 0
     - -
     - 53,336 synthesized
   * - r5
     - sign-off
     - -31.7 / -341.1
     - 14.4 / 5.4
     - 359.1 / 89.3, 241.2 / 71.8
     - 0
     - 0
     - 53,336 synthesized
   * - r6
     - detailed route, stopped (global route figures)
     - -1.1 / -3.5
     - 32.9 / 11.7
     - 258.7 / 37.3, 178.2 / 35.0 (tree)
     - 0
     - 3,104 after two iterations
     - 62,868 placed, 58.9%
   * - r7
     - detailed route, stopped (global route figures)
     - -83.3 / -175.8
     - 40.7 / 13.3
     - 268.9 / 44.9, 185.1 / 40.0 (tree)
     - 0
     - -
     - 61.0% at global route
   * - r8
     - clock tree, stopped (placed figures)
     - -8.0 / -419.4
     - - / 5.1
     - -
     - -
     - -
     - 62,862 placed, 58.9%
   * - r9
     - sign-off
     - 0.8 / 0.0
     - 35.2 / 10.0
     - 280.9 / 47.0, 197.9 / 47.5
     - 0
     - 0
     - 70,222 placed, 61.0%
   * - r10
     - sign-off
     - 0.8 / 0.0
     - 35.2 / 10.0
     - 280.9 / 47.0, 197.9 / 47.5
     - 0
     - 0
     - 70,222 placed, 61.0%
   * - r11
     - final report (ECO of one round)
     - -47.5 / -49.8
     - 33.3 / 9.7
     - 267.7 / 35.8, 185.4 / 32.2 (tree)
     - 0
     - 0
     - 70,332 placed, 61.1%
   * - r12
     - final report (ECO of two rounds)
     - -22.0 / -25.9
     - 33.4 / 10.1
     - 267.7 / 35.8, 185.4 / 32.2 (tree)
     - 0
     - 0
     - 70,334 placed, 61.1%
   * - r13
     - sign-off
     - -0.03 / -0.03
     - 36.6 / 10.1
     - 287.1 / 51.4, 202.9 / 44.2
     - 0
     - 0
     - 70,333 placed, 61.1%
   * - r14
     - sign-off
     - 1.7 / 0.0
     - 36.8 / 10.1
     - 287.0 / 51.3, 202.9 / 44.2
     - 0
     - 0
     - 70,333 placed, 61.1%
   * - r16
     - sign-off (release)
     - 1.7 / 0.0
     - 36.8 / 10.1
     - 287.0 / 51.3, 202.9 / 44.2
     - 0
     - 0
     - 70,333 placed, 61.1%
   * - r17
     - sign-off
     - 5.1 / 0.0
     - 24.8 / 4.6
     - -
     - 0
     - 0
     - 68,477 placed, 60.7%
   * - r18
     - sign-off
     - 4.2 / 0.0
     - 25.6 / 8.7
     - 274.7 / 46.4, 192.4 / 43.8
     - 0
     - 0
     - 68,803 placed, 60.7%
   * - r19
     - sign-off (release)
     - 4.2 / 0.0
     - 25.6 / 8.7
     - 274.7 / 46.4, 192.4 / 43.8
     - 0
     - 0
     - 68,803 placed, 60.7%
   * - r20 l
     - global route (trial)
     - -3.2 / -4.8
     - - / 13.4
     - 259.5 / 32.5, 164.1 / 18.1 (tree)
     - 0
     - -
     - 58,013 placed
   * - r22
     - sign-off
     - -4.1 / -4.1
     - 33.9 / 15.0
     - -
     - 0
     - 0
     - 61,251 placed, 59.1%
   * - r23
     - sign-off
     - -1.9 / -1.9
     - 19.1 / 7.3
     - 256.9 / 30.3, 161.4 / 18.1 (tree)
     - 0
     - 0
     - 61,107 placed, 59.0%
   * - r26
     - sign-off
     - 2.2 / 0.0
     - 30.9 / 12.3
     - 273.5 / 44.5, 182.3 / 35.0
     - 0
     - 0
     - 61,252 placed, 59.1%
   * - r27
     - sign-off (release)
     - 2.2 / 0.0
     - 30.9 / 12.3
     - 273.5 / 44.5, 182.3 / 35.0
     - 0
     - 0
     - 61,252 placed, 59.1%
   * - r28
     - sign-off
     - 10.0 / 0.0
     - 41.2 / 15.0
     - 273.5 / 44.5, 182.3 / 35.0
     - 0
     - 0
     - 61,252 placed, 59.1%
   * - r29
     - sign-off
     - 10.0 / 0.0
     - 41.3 / 15.0
     - 273.5 / 44.5, 182.3 / 35.0
     - 0
     - 0
     - 61,252 placed, 59.1%
   * - r30
     - sign-off (release)
     - 10.0 / 0.0
     - 41.3 / 15.0
     - 273.5 / 44.5, 182.3 / 35.0
     - 0
     - 0
     - 61,252 placed, 59.1%
   * - r31
     - ECO round 1, stopped (route figures)
     - -10.3 / -
     - - / 6.7
     - -
     - 0
     - 0
     - -
   * - r32
     - threshold-voltage stage, refused (ECO figures)
     - 5.1 / -
     - - / 15.0
     - -
     - 0
     - 0
     - -
   * - r33
     - sign-off
     - 9.5 / 0.0
     - 41.6 / 15.0
     - 275.8 / 46.2, 192.6 / 48.9
     - 0
     - 0
     - 61,025 placed, 59.1%
   * - r34
     - sign-off (release)
     - 9.5 / 0.0
     - 41.6 / 15.0
     - 275.8 / 46.2, 192.6 / 48.9
     - 0
     - 0
     - 61,025 placed, 59.1%
