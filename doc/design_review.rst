Design review
=============

The plan was reviewed twice before design work. Each review worked concrete
cases through the requirements and the plan and reported the faults that it
could show. The plan was fixed as listed, and the specification carries every
fix. Runs named below are runs of the top-level testbench
(``tb/iti_canceller_tb.sv``) unless they name a flow stage or script.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back full-rate sectors need 8,194 entries in 8,192 beats; a
       reader making one entry a cycle fell behind and the 4th start beat
       underran.
     - high
     - The reader makes up to two entries a cycle into a queue of 12, and
       the first window has a register of its own.
     - ``workload`` (five back-to-back sectors, underrun flag read as 0),
       ``underrun`` (refill after a fill stall)
   * - R2
     - Offset and scale were taken at the reader's sector begin, step and
       taps at the start beat, and nine taps need five writes, so a sector
       after a seek ran mixed settings.
     - high
     - One shadow set behind a commit, taken whole when the reader begins a
       sector, with a pending bit.
     - ``commit``
   * - R3
     - Updates of the old sector's last beats landed after the start beat had
       loaded the initial taps.
     - medium
     - Updates in flight at a start beat are dropped; the load wins.
     - ``sectors``, ``loop``
   * - R4
     - A synchronous reset did not reach a clock-gated bank, so a register
       kept its old (or unknown) value.
     - high
     - The clock-gate wrapper's enable includes the domain's reset.
     - ``reset_core``, ``reset_ctl``, the four-state reset simulation
   * - R5
     - A transfer completed on the edge that applied a reset.
     - high
     - The ready outputs are cleared by an early reset, one cycle before the
       logic behind them (see S5).
     - ``reset_core``, ``reset_ctl``
   * - R6
     - A start beat after 1,000 beats left the reader on the old sector, so
       the new sector got LLR 0 for most of its beats.
     - high
     - A start beat aborts a reader still on the old sector (forced begin).
     - ``sectors``
   * - R7
     - The tap update did not fit one cycle at the slow corner (-118 ps).
     - medium
     - The update takes two stages, U1 and U2; the loop has 5 stages against
       the bound of 7.
     - placed timing of U1 and U2 (``make place``), ``loop``
   * - R8
     - Port registers at 355 ps against datapath flops at 280 to 300 ps lay
       60 ps from the mean arrival, beyond sign-off's 30 ps.
     - medium
     - Only the input and output registers face the ports, on leaves at mean
       latency.
     - run r5: every port register within 20.1 ps of its clock's mean
       arrival after the tree; the sign-off's clocks check on the final
       database
   * - R9
     - With banks 2k and 2k + 1 in one channel pair, a two-word fetch needed
       one select twice.
     - medium
     - Bank b pairs with bank b + 4.
     - ``extremes`` (offsets at every word alignment)
   * - R10
     - A reset of one domain cleared a toggle while the other domain's copy
       held 1, which gave a phantom command.
     - medium
     - Copies are cleared by the control reset only, and detection is masked
       during it.
     - ``reset_ctl``
   * - R11
     - An ICG with its test enable held at 1 passes no edge in OpenSTA, so a
       flow SDC with ``scan_en`` at 1 left gated banks untimed in shift.
     - medium
     - Shift mode holds the SE pins of the scan flops at 1 and leaves the
       gates' test enables free, so every scan flop is timed in shift. The
       flow's SDC leaves ``scan_en`` free as well.
     - sign-off ``shift`` mode at both corners, ``make check-shift-timing``
       and its fault case
   * - R12
     - Cycle counts were ambiguous (4 cycles after the input register against
       a table that showed 3).
     - low
     - Counts are in clock edges from the equalizer's launch edge.
     - the bench's latency assertion in every run, ``loop``
   * - R13
     - Q0.6 could not hold the variance term of LLR 0, and the tap could wrap.
     - low
     - The variance term is 7-bit Q1.6, the symbol saturates at 63, the tap
       accumulator saturates.
     - the table generator's range check, ``extremes``
   * - R14
     - A core reset alone restarted the fill at word 0 in the middle of the
       sender's sector.
     - low
     - The sender must share the core reset; otherwise the framing flag sets
       and the next ``fill_tlast`` realigns.
     - ``framing``
   * - R15
     - Hold buffers at the SRAM inputs and 600 flops were missing from the
       area estimate.
     - low
     - The estimate counts 5,600 flops and the channels hold the buffers.
     - run r5: 58.0% placed with 4,802 scan flops, 60.7% after the repairs
       at global route with 942 hold buffers, and a clean detailed route

The first review also noted that the block's 3% IR-drop limit is not shared
with the SoC's grid. It stays 3% for this block, measured from its own supply
pins, and the integration notes state that the SoC's drop comes on top.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Flooring a right-shifted update gives -1 for small negative sums and 0
       for small positive ones, so every tap drifts negative by about half an
       LSB per beat.
     - high
     - The tap accumulator has 7 fraction bits below its 16-bit word, so an
       update U x 2^(7 - step) discards nothing for every step size.
     - ``extremes`` (step 0 and 7), ``workload``
   * - S2
     - A sector a few beats short made the reader, already on the next
       sector, abort that sector and start the one after it.
     - high
     - Entries carry their sector number; a start beat drops only the old
       sector's entries and aborts the reader only if it is still on the old
       sector.
     - ``sectors`` (a sector a few beats short)
   * - S3
     - A start beat is multiplied at edge 2, before taps and window steered by
       the registered start can change.
     - high
     - Initial taps and first window sit in registers of their own, and the
       registered start selects them ahead of the multipliers, squarers and
       symbol delay, inside E1 and V1.
     - ``loop``, ``sectors``, ``workload``
   * - S4
     - A core reset alone cleared the core's last-seen toggle copies, so a
       commit during the reset was lost or a phantom command appeared,
       depending on the parity of earlier commands.
     - medium
     - The copies hold during a core reset and are cleared only by the
       control reset.
     - ``reset_core``
   * - S5
     - An asynchronously asserted reset withdrew ready too late for a sender
       with a 0.9 ns budget, so the sender counted a transfer that the slave
       dropped.
     - high
     - Assertion is synchronized too. The early reset clears the ready flops,
       and the main reset clears the logic one cycle later.
     - ``reset_core``, ``reset_ctl``
   * - S6
     - A commit shortly before a start beat restarted the reader and discarded
       prepared entries, so the first beats went uncancelled.
     - medium
     - A commit seen inside a sector is held for the next sector that the
       reader begins; only a commit between sectors restarts the reader.
     - ``commit``

Found in verification
---------------------

Changes that verification forced on the architecture were worked through in
the same way before the specification changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The reader reads each word once for every entry that needs it, four
       cycles in a row, and won every bank conflict. A fill that trailed the
       reader by a multiple of 8 words was then held to one word in four
       cycles and never built a lead, so after a full sector and a short one
       the next sector underran for about 2,200 beats (R6's case again).
     - high
     - The fill wins its bank, and the reader skips a cycle on that bank.
       The fill can hold the reader off each word once. A fill that writes a
       word in every cycle costs the reader at most one cycle in four, and
       one that pauses between words up to one in three, against a margin of
       two entries a cycle.
     - ``sectors`` (its check that only the first beats of a sector after a
       short one underrun), ``workload``

Amendment
---------

Two changes were made to the plan after run r5 and reviewed before design
work, in the same way as the plan itself.

* A1, registered read data. The SRAM's clock-to-output and the wire of its
  channel left too little of the cycle for the alignment shifter (-31.7 ps of
  setup slack at the slow corner in run r5). The two selected words and the
  entries' tags are now registered ahead of the shifter, so the entry
  pipeline has three stages (specification, Reader). A case where the reader
  is not ahead takes one cycle more, which the least commit time includes
  (specification, Least commit time).
* A2, clock tree. The core tree uses SLVT buffers, the trunk nets get a
  double-width rule after timing repair, and the SRAM clock pins are balanced
  as ordinary leaves, because the registered read data no longer needs an
  early SRAM clock.

Review of the amendment
~~~~~~~~~~~~~~~~~~~~~~~

The runs of ``handover`` and ``sectors`` below were made on the amended RTL
and model. ``handover`` checks its properties twice, as assertions on the
model in the vector generator and from the ports in the testbench. Each of
those checks was seen to fail once on a copy of the RTL, the model or the
check with a fault put in, the faults of R17, R18 and R19 among them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - A tree at the old stage target of 65 ps of skew, plus the 16 ps that
       routing added in run r5, gives 81 ps against 80. The target was set at
       the slow corner only, and the trunk rule came after the figures.
     - high
     - 330 ps of insertion and 60 ps of skew at the tree stage, at both
       corners, with SLVT buffers, the SRAMs balanced as leaves and the trunk
       rule applied after the tree's repair.
     - ``make check-clock-tree-cts`` at the tree stage and
       ``make check-clock-tree`` on the routed, extracted database, both
       corners. Runs r9 and r10, by these checks: 275.3 ps and 38.4 ps at
       the slow corner and 190.1 ps and 37.9 ps at the fast one after the
       tree, inside 330 and 60; 280.9 ps and 47.0 ps, and 197.9 ps and
       47.5 ps, routed, inside 350 and 80. Routing added 5.6 ps of insertion
       and 8.6 ps of skew at the slow corner. Run r16, the release run, with
       the leaf buffers moved to their registers: 280.4 ps and 39.9 ps slow
       and 194.0 ps and 35.0 ps fast after the tree; 287.0 ps and 51.3 ps,
       and 202.9 ps and 44.2 ps, routed. The trunk rule is not applied
       (GRT-0228 in run r9). Passes.
   * - R17
     - A commit at beat 4,000 is held, and a start beat at beat 6,000 (a
       short sector) loads the old set's taps and step size while the forced
       begin takes the new set's offset and scale and clears the pending bit.
     - high
     - A forced begin keeps the set that the reader has and leaves the
       commit pending for the next begin.
     - ``handover`` (a commit inside a sector, then a short sector, with the
       new set on a channel of the opposite sign). The sector after the short
       one cancels on the old set in every block of 512 beats, the pending bit
       reads 1 until the reader begins the next sector, and that sector runs
       on the new set. Passes.
   * - R18
     - At full rate the reader begins sector s + 1 about 12 entries before
       the end of s. A start beat after 8,186 beats aborts the reader's
       sector, which is s + 1, and counts its words as passed, so the fill
       overwrites them.
     - high
     - The abort is tied to the sample side's old sector, and a reader
       already on s + 1 carries on.
     - ``handover`` (sectors short by 1 to 12 beats back to back, with the
       fill as far ahead as the slots allow). Every block cancels, only the
       first beats of a sector underrun, and the first window is kept after
       sectors short by 1 to 6 beats and lost from 7 on. Passes.
   * - R19
     - After beat 8,192 the next sector's first window is already prepared
       with the old set. A commit 50 cycles into the gap restarts the reader,
       and the start beat would use the old window with the new taps.
     - high
     - A restart drops the first-window register with every other prepared
       entry, and the least commit time includes the cycles to refill it.
     - ``handover`` (commits 50 cycles into the gap, start beats at the least
       time and one cycle earlier, with the fill idle and with the fill
       writing a word in every cycle into the reader's banks). One cycle
       earlier underruns, the least time does not, and the first beats never
       show the old window. The least time at TAPS 9 is 5 core cycles with
       the fill idle and 7 with the fill writing in every cycle, as the
       specification derives. Passes.
   * - R20
     - The third entry stage moves the boundaries that ``sectors`` and
       ``commit`` aim at, so vectors regenerated from the new model could pass
       without reaching them.
     - low
     - ``sectors`` finds its shortest sector that keeps the successor's first
       window on a copy of the model, and ``commit`` places its commits
       around the begin that a copy of the model finds. Both report a problem
       when they cannot.
     - ``sectors`` (8,186 beats, 8,185 before the amendment), ``commit``.
       Both pass on the regenerated vectors.
   * - R21
     - 512 pair-select cells cannot sit in a channel that admits only
       buffers, and legalization had moved 131 logic cells into the channels
       in run r6.
     - low
     - Buffers beside the ``rd_out`` pins in the channel and the pair selects
       below its foot. Each channel is an exclusive region for buffers and
       inverters, and a buffer left on an SRAM moves into the nearest channel
       (run r7 showed the ``fill_`` input buffers pushed below the row
       without that step).
     - ``make check-floorplan`` (channel contents, with a flop put into a
       channel as its fault case) and the global route's congestion.
       On run r9's placement every channel holds only
       buffers, inverters and taps (886, 947, 1,201 and 951), and the first
       global route had no overflow. Run r7 showed that the fences had pushed
       the ``fill_`` input buffers below the row, which ``c622569`` mends.
