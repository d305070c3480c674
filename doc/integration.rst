Integration notes
=================

The SoC places ``iti_canceller`` once in each of its two read channels. Both
copies are the same flat ASAP7 block, hardened once, and the top reads it
through the views that ``make handoff`` writes. These notes give what the top
must provide and what it can rely on.

Figures name the run that made them. Run r10, a clean ``make signoff`` of
commit ``c1c27dc`` on the amended design that registers the read data (RTL of
``22ad4b9``), is the newest routed and signed run; run r9 gave the same
figures. Its sign-off failed on one item, the clock slew at the typical
corner, which the known limits below describe. The block is not released.

Clocks
------

``clk`` (1.0 GHz) and ``ctl_clk`` (500 MHz) must come from one clock
generator, with ``ctl_clk`` being ``clk`` divided by two and the rising edges
of the two aligned at the block's pins. The crossings between the two domains
are timed inside the block as synchronous paths, with no skew between the two
pins, so the top must not treat the clocks as asynchronous. Any skew that the
top leaves between the two pins comes straight off the slack of the crossing
paths. That slack is not reported apart. For hold, run r10 bounds it only by
the worst hold slack of either clock, +10.0 ps at the fast corner. For setup,
the worst slack of the block is +0.8 ps at the slow corner, so no setup margin
can be assumed. Until the crossings are reported apart, the top should give
the two pins the same arrival within a few picoseconds.

Both trees are built inside the block, each from a buffer beside its pin at
the middle of the south edge. The ``ctl_clk`` tree is delayed at its root
until its mean arrival matches that of ``clk`` at the slow corner (6.5 ps
apart after the tree in run r10).

.. list-table:: Trees on the final database of run r10 (``make check-clock-tree``, SRAM clock pins counted, without derates)
   :header-rows: 1

   * - tree
     - corner
     - insertion delay (ps)
     - skew (ps)
     - target (ps)
   * - ``clk``
     - slow
     - 280.9
     - 47.0
     - 350 and 80
   * - ``clk``
     - fast
     - 197.9
     - 47.5
     - 350 and 80
   * - ``ctl_clk``
     - slow
     - 237.8
     - 44.0
     - none
   * - ``ctl_clk``
     - fast
     - 150.3
     - 21.1
     - none

The sign-off of run r10 read 242.5 ps of mean clock latency and 44.8 ps of
skew. Run r11 moves the leaf buffers of the fill buffer's gated trees, which
put the ``clk`` tree at 267.7 ps and 35.8 ps at the slow corner after the
tree (262.8 ps and 32.4 ps in r10); its routed figures are not yet measured.

The Liberty view of each corner carries each tree on its clock pin as two
arcs, written without derates. The ``max_clock_tree_path`` arc is the latest
register arrival, which is the insertion delay above. The
``min_clock_tree_path`` arc is the earliest arrival of the early analysis, so
the two differ by a little more than the skew above. No view is committed
yet: the views of run r10 were built and checked against the RTL's ports, and
the committed ones will carry the values of the signed run that is handed
off.

Port budgets count from the mean clock arrival at the block's registers. The
neighbours are therefore balanced to the block's core tree, not to its pin.
The equalizer that launches ``smp_`` and the decoder that drives ``fill_``
must clock their registers at the block's mean ``clk`` arrival, and the
detector must capture ``det_`` there, so the top's tree reaches the block's
``clk`` pin earlier than those registers by the block's mean insertion delay.
The AXI4-Lite master is balanced to ``ctl_clk`` in the same way. The views
give the earliest and latest arrival but not the mean; the mean at the slow
corner was 242.8 ps after the tree in run r9, and the sign-off of run r10
read 242.5 ps on the final database. A top-level tree builder that does not read the
clock-tree arcs must be given the insertion delay at the block's clock pins
by hand. Otherwise it balances the pin itself with the neighbours' registers,
the block's registers then clock later than the neighbours' by the whole
insertion delay (up to 280.9 ps at the slow corner in run r10), and the
outputs lose that from their budgets while the inputs lose it from their hold
margin.

Each port register lies near its clock's mean (the sign-off of run r10 read
30.1 ps of port skew), and the views fold each port register's arrival into
that port's arcs, so timing at the top through the views sees what is left.

Ports
-----

The budgets are the time outside the block, counted from the mean clock
arrival at the block's registers, and all minimums are 0 ps. The inputs are
driven by a ``BUFx2_ASAP7_75t_R`` and all ports loaded with 5 fF, and the
budgets sit beside clock uncertainties of 30 ps (``clk``) and 60 ps
(``ctl_clk``) for setup and 10 ps for hold.

.. list-table:: Budgets by mode, in ps, and the registers behind the ports
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
     - registers
   * - ``smp_valid``, ``smp_start``, ``smp_data``
     - ``clk``
     - 400 in
     - 400 in
     - the datapath's input register (valid, start and its 21 start copies,
       samples)
   * - ``det_valid``, ``det_start``, ``det_residual``, ``det_variance``
     - ``clk``
     - 400 out
     - 400 out
     - the residual stage's valid and start, the residual and variance
       output registers
   * - ``fill_tvalid``, ``fill_tlast``, ``fill_tdata``
     - ``clk``
     - 550 in
     - 550 in
     - the fill's two-entry skid buffer behind its clock gates, its count,
       ``fill_tready``
   * - ``fill_tready``
     - ``clk``
     - 550 out
     - 550 out
     - the fill's ready flop
   * - ``axil_`` inputs
     - ``ctl_clk``
     - 900 in
     - 900 in
     - the register file's handshake, shadow and command registers
   * - ``axil_`` outputs
     - ``ctl_clk``
     - 900 out
     - 900 out
     - the register file's ready, response and read-data flops
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 400 in and out
     - 3,000 in and out
     - the first and last flop of chains 0 to 6
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ctl_clk``
     - 400 in and out
     - 3,000 in and out
     - the first and last flop of chain 7
   * - ``rst_n``, ``ctl_rst_n``
     - none
     - at most 1,000 to the synchronizer, no hold check
     - at most 7,000 to the registers of the domain, no hold check
     - the two-flop synchronizer of each domain
   * - ``test_mode``
     - static
     - held at 0
     - held at 1
     - the reset bypass of both synchronizers
   * - ``scan_en``
     - none
     - held at 0
     - held at 1
     - the scan enable of all scan flops and the test enable of all clock
       gates

The scan ports keep the sample side's 400 ps in functional mode, where the
chains are idle, and the functional ports keep their functional budgets in
shift mode, so that no path goes untimed.

The pins are placed by the floorplan script on the die edge, horizontal
layers on the west and east edges and vertical ones on the north and south
edges. Positions are from the south-west corner of the die (220.91 x 159.03
um) in orientation R0, as placed in the floorplan of run r10.

.. list-table:: Pin groups
   :header-rows: 1

   * - group
     - pins
     - edge
     - layer
     - position (um)
   * - ``smp_``
     - 34
     - west
     - M4
     - y 49.3 to 52.4
   * - ``det_``
     - 58
     - east
     - M4
     - y 52.0 to 57.4
   * - ``fill_``
     - 131
     - north, over the middle of the SRAM row
     - M5
     - x 107.9 to 120.4
   * - ``axil_``
     - 94
     - north, east of the SRAM row
     - M5
     - x 204.0 to 220.0
   * - ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 22
     - south, at the middle
     - M5
     - x 95.5 to 111.0

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide, running north to south
over the core (y 2.15 to 156.88 um). There are ten of ``VDD`` and ten of
``VSS``, each net at a pitch of 21.6 um, with each ``VSS`` strap 3.2 um west
of a ``VDD`` strap (the first at x = 3.36 and 6.56 um), as built in run r10. The top's M9 grid must either continue these
straps, at the same x on the same net, or land on them from above. Neither has
been tried at a top yet.

The specification allows a static IR drop of 3% of the 0.7 V supply on each
rail, counted from the block's pins. On the workload the block's own drop
was 1.25% (8.7 mV) in run r10 (0.93% in run r5, before the amendment). The
drop in the SoC's grid up to the block's pins adds to it, so the SoC's grid
may drop at most 1.75% (12.3 mV) on each rail at those pins while the block
draws its workload power.

The workload (the bench's full-rate test at the typical corner) took 73.9 mW
in run r10: 46.6 mW in the SRAMs, 5.6 mW in the clock tree and 1.2 mW of
leakage. The analysis takes each SRAM at 3 mW on top of its Liberty view,
24 mW for the eight. A real SRAM that draws more raises both the power and the
drop, and the share left to the SoC's grid falls with it.

Resets
------

``rst_n`` (core) and ``ctl_rst_n`` (control) are active low and asynchronous
at the pins. Each has a two-flop synchronizer, which samples assertion
and release. The domain's logic is cleared at the fourth edge of its clock
after the pin falls, and the ready outputs fall one edge earlier. After
release the logic runs from the fourth edge, the first ``smp_`` beat can be
taken at that edge and the first ``fill_`` or ``axil_`` transfer at the fifth.

* A core reset alone clears the pipeline, the taps, the queue, the reader, the
  fill pointers, the skid buffer and the flags, holds ``fill_tready`` and
  ``det_valid`` low and ignores samples. It leaves the control registers, the
  committed set and the toggle copies alone, so the reader begins sector 0
  with the committed set afterwards.
* A control reset alone returns the control registers to their defaults,
  clears the command toggles and their copies, and drops a response in
  progress. The core keeps its committed set until a new commit.
* The committed set returns to its defaults only while both resets are
  asserted.

At power-on the top must hold both pins low together, with both clocks
running, for at least four ``ctl_clk`` cycles. By the reset table of the
specification, the two synchronized resets then overlap in the core for at
least four core cycles, which returns the committed set to its defaults. The
pins can then be released in either order.

The fill sender must share the core reset. A sender that is not reset with
the core leaves the first sector after the reset misframed, the framing flag
sets, and the next word after a ``fill_tlast`` starts a sector again. The
AXI4-Lite master must share ``ctl_rst_n``, as AXI4 requires. A write accepted
in the cycle before the control reset applies is done, but its response is
dropped by the reset.

Test
----

Scan replaces all flops but the six of the reset synchronizers with ASAP7's
SDFH. The chains are stitched by the flow and each stays in one clock domain.
They start and end near the pins on the south edge.

.. list-table:: Scan chains of run r10 (``make check-scan`` on the hand-off netlist)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - output
   * - 0 to 6
     - ``clk``
     - 701 each
     - inverted
   * - 7
     - ``ctl_clk``
     - 187
     - inverted

SDFH has only an inverted output, so a chain with an odd number of flops
shifts out the complement of what went in, which all eight chains do. ``test_mode`` is held high for the
whole scan session, and the resets then follow their pins directly, past the
synchronizers. In shift both clocks run at 100 MHz with ``scan_en`` high,
which also holds the clock gates open. The tester's budget is 3 ns each way
on each ``scan_in`` and ``scan_out`` pin, 30% of the shift period. The block
takes at most 7 ns from each reset pin to the registers of its domain, which
leaves the tester 3 ns of the period on the resets too. No capture mode is
constrained, so at-speed capture is not timed.

Placement in the SoC
--------------------

The block needs no halo of its own. Its core lies 2.16 um inside the die edge
on all sides, so its rows, taps and grid stay clear of anything that abuts
the die. The abstract obstructs M1 to M7 over the whole die and M8 over its
straps, so the top routes no signal over the block. The width of the channel
that the top needs along the north edge, where 225 pins on M5 sit within
112 um, has not been derived or tried.

Only R0 keeps all pin groups on their sides. MY (mirrored east to west) keeps
the north and south groups on their edges but puts ``smp_`` on the east and
``det_`` on the west, with ``axil_`` in the north-west corner. MX (mirrored
north to south) moves ``fill_`` and ``axil_`` to the south edge and the clock
and test pins to the north, and R180 does both.

A mirrored second copy uses the same views, so its timing is unchanged, but
it changes what the top sees at the pins:

* Pin positions are mirrored. In MY, ``clk`` stands at x = 125.4 um instead of
  95.5 um, and the equalizer and detector sides swap.
* The supply straps are mirrored too. In MY, the westmost strap is ``VDD``
  and each ``VSS`` strap lies 3.2 um east of its ``VDD`` strap, so the top's
  M9 grid for that copy is offset accordingly.
* The copy must be placed with ``place_macro``, which moves it until its pins
  sit on the top's routing tracks.

Firmware
--------

* Write the shadow set (``OFFSET``, ``SCALE``, ``STEP``, ``INIT_TAP``), then
  write 1 to ``COMMAND`` bit 0. Poll ``COMMAND`` bit 0 until it reads 0 to
  know that the set was taken.
* A commit made between sectors applies to the next sector. The first start
  beat must follow the commit's write response by at least the time that the
  interface specification gives, with the sector's first words filled.
* A commit made inside a sector applies from the sector after the one that
  the reader has begun, which is one or two sectors later. No prepared LLR is
  dropped.
* ``STATUS`` bit 0 (underrun) shows that LLR 0 was used for data that the
  reader had not prepared, bit 1 (framing) a ``fill_tlast`` that was not on
  word 2047. Both are cleared by writing 1.

Known limits
------------

The block is not signed off. These are the misses of the last runs, each
with its figure and the state of its fix; the last two are the items of the
sign-off's pending list:

* Clock slew at the typical corner: 71.46 ps on 20 clock pins of the fill
  buffer's data registers in run r10, against 60, behind leaf buffers that the
  tree builder left up to 73 um from their registers. Commit ``2bbed5a``
  moves such leaf buffers to their registers, and the sign-off of run r11
  passed the clock checks in both modes.
* Setup after the ECO: runs r11 and r12 missed setup by 47.5 and 22.0 ps at
  the slow corner on ``det_residual`` output registers, on a 182 um net that
  the ECO's slew repair split with weak buffers. Run r13 (commit
  ``12a598d``) mended that net and missed by 0.026 ps on one other endpoint;
  the 5 ps margin of ``dc1c99d`` is not yet signed. The figures above are
  those of run r10, whose ECO added no such buffer.
* The committed views under ``handoff/`` do not exist yet: they are committed
  from the first signed run.

Further limits that the top should know:

* The 23 clock gates of ``clk`` sit on the root net of its tree and see 105 to
  192 ps of clock slew at the typical corner (runs r9 and r11). Insertion and
  skew at the registers are as given above.
* Setup is met by +0.8 ps at the slow corner, and hold by +10.0 ps at the fast
  one (run r10). Flat timing at a top has read hold inside a block a few
  picoseconds worse than the block alone, which the 10 ps covers.
* The SRAMs have a typical timing view only; paths through them are
  estimates at the slow and fast corners, with a wider derate in the
  constraints.

Hand-off views
--------------

``make handoff`` writes the views into ``build/iti_canceller/handoff/``, with a
manifest of the size and SHA-256 checksum of each. ``make handoff-commit``
copies the views that a top reads into ``handoff/`` in the repository. Each of
them begins with a note that it is generated.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - kept
   * - ``iti_canceller.lef``
     - abstract with the signal pins and the supply pins on M9, M1 to M7
       obstructed over the whole die and M8 over its straps
     - committed
   * - ``iti_canceller_slow.lib``, ``iti_canceller_fast.lib``
     - timing views with the clock-tree arcs, each written in a session that
       held only its own corner, from the functional constraints with
       ``scan_en`` free and without the port driving cell
     - committed
   * - ``iti_canceller_func.sdc``, ``iti_canceller_shift.sdc``
     - each mode's constraints as the sign-off reads them, with the tree built
     - committed
   * - ``iti_canceller.gds``
     - layout, streamed with the platform's layer map, with the SRAMs as the
       kit's black boxes
     - built only
   * - ``iti_canceller.v``
     - final netlist without taps and fillers
     - built only
   * - ``iti_canceller_slow.spef``, ``iti_canceller_fast.spef``
     - parasitics of the routed block. The platform's extraction rules hold
       one process corner, so both files carry the same extraction.
     - built only

The files that are built only are identified by their manifest entries. No
view is handed over yet; the entries of run r10's build are these. The GDS
and SPEF files carry the time they were written, so their checksums change
with every build while their sizes and contents stay (runs r9 and r10).

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
     - SHA-256
   * - ``iti_canceller.gds``
     - 111,751,814
     - ``3c745dea8998882cf5c288dce8288a642e1a8c856c927836421a20c483b6fa93``
   * - ``iti_canceller.v``
     - 8,192,253
     - ``a198d097d6e6ab0c7144cf5cfcf7ba71f97a75312af940f3f8ae5920154fc542``
   * - ``iti_canceller_slow.spef``
     - 115,425,063
     - ``1cd8365a062fc1019fdbd9afde46bb6b785d9f3a3d91f96930d7a2ccaf04cca4``
   * - ``iti_canceller_fast.spef``
     - 115,425,063
     - ``734b4611ce4dd97fa4f9147c77c2b3c01229004f20b61a274f85b73a17950977``
