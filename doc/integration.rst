Integration notes
=================

The SoC places ``iti_canceller`` once in each of its two read channels. Both
copies are the same flat ASAP7 block, hardened once, and the top reads it
through the views that ``make handoff`` writes. These notes give what the top
must provide and what it can rely on.

Figures name the run that made them. Release 1.3 is commit ``f05997c``
(RTL of ``4798f18``) with a new layout, signed off by run r34, a clean
``make signoff`` of that commit: SIGNOFF PASS, and with ``--release`` as
well. Run r34 repeats run r33, the first clean build of the layout, in every
figure, view, netlist, GDS and SPEF, and the figures here are those of run
r33. The views and final netlist under ``handoff/`` are those of both
builds.
Release 1.2.1 is commit ``96fe2ac`` (run r30), release 1.2 commit
``335debd`` (run r27), release 1.1 commit ``5f77ba9`` (run r19) and release
1.0 commit ``df33539`` (run r16). Against release 1.2.1, release 1.3 changes
the RTL, with 5-bit sector numbers in the fill, the reader, the entry tags
and the sample side and with command detection in the first core cycle of a
control reset. It also changes the shift constraints, which now hold the scan
flops' SE pins at 1 and leave ``scan_en`` free. The LEF is that of release
1.2.1, while both timing views, both constraint files and the netlist differ.

Clocks
------

``clk`` (1.0 GHz) and ``ctl_clk`` (500 MHz) must come from one clock
generator, with ``ctl_clk`` being ``clk`` divided by two and the rising edges
of the two aligned at the block's pins. The crossings between the two domains
are timed inside the block as synchronous paths, with no skew between the two
pins, so the top must not treat the clocks as asynchronous. Any skew that the
top leaves between the two pins comes straight off the slack of the crossing
paths. That slack is not reported apart. For hold, run r33 bounds it only by
the worst hold slack of either clock, +15.0 ps at the fast corner. For
setup, it is bounded by the worst slack of the block, +9.5 ps at the slow
corner in run r33 on a path inside ``clk``, so little setup margin can be
assumed. Until the crossings are reported apart, the top should give the two
pins the same arrival within a few picoseconds.

Both trees are built inside the block, each from a buffer beside its pin at
the middle of the south edge. The clock gates of each clock hang on BUFx16f
drivers of their own, one for each group of gates within 20 um, fed from the
root net: five groups of ``clk`` and one of ``ctl_clk`` in run r33. Every
clock-gate clock pin sees at most 28.6 ps of slew at the typical corner
(``make check-gate-slew``, run r33). Early branches and leaves of the
``clk`` tree are delayed by a BUFx2 in front of their driver. The
``ctl_clk`` tree is delayed at its root by whole BUFx4 cells until its mean
arrival is nearest that of ``clk`` at the slow corner after the tree (one
cell and 16.1 ps after the ``clk`` mean in run r33).

.. list-table:: Trees on the final database of run r33 (``make check-clock-tree``, SRAM clock pins counted, without derates)
   :header-rows: 1

   * - tree
     - corner
     - insertion delay (ps)
     - skew (ps)
     - target (ps)
   * - ``clk``
     - slow
     - 275.8
     - 46.2
     - 350 and 80
   * - ``clk``
     - fast
     - 192.6
     - 48.9
     - 350 and 80
   * - ``ctl_clk``
     - slow
     - 266.7
     - 19.3
     - none
   * - ``ctl_clk``
     - fast
     - 177.3
     - 21.3
     - none

The Liberty view of each corner carries each tree on its clock pin as two
arcs. ``min_clock_tree_path`` is the earliest arrival at a register or SRAM
clock pin in the min analysis and ``max_clock_tree_path`` the latest in the
max analysis, both with an ideal edge at the pin and without the
constraints' derates. The clock gates' own pins are not among them. ``make
check-views`` compares every arc with the arrivals on the final database
and its parasitics, within 5 ps. In run r33 they agree to 0.1 ps:

.. list-table:: Clock-tree arcs of the committed views, run r33 (ps, rise / fall)
   :header-rows: 1

   * - clock
     - corner
     - min arc
     - max arc
   * - ``clk``
     - slow
     - 181.8 / 192.9
     - 238.6 / 253.1
   * - ``clk``
     - fast
     - 120.8 / 123.4
     - 176.5 / 191.7
   * - ``ctl_clk``
     - slow
     - 200.8 / 214.0
     - 232.8 / 252.0
   * - ``ctl_clk``
     - fast
     - 134.2 / 142.2
     - 163.5 / 174.2

The top can take the block's insertion delay from these arcs. They assume a
sharp edge at the pin: a top that drives the pin with the slew of a BUFx2,
as the block's constraints model, finds the sinks about 10 to 14 ps later
at the slow corner and 4 to 5 ps later at the fast one. Release 1.0's notes
compared the arcs with ``scripts/clock_arrivals.tcl``, which adds the
constraints' driving cell on the clock port and reads the max analysis
only, hence the gap that those notes reported.

The sign-off of run r33 measures the clock arrival as the mean over the
port registers by its own timing: 235.3 ps, 179.3 ps and 150.0 ps on ``clk``
at the slow, typical and fast corner, and 248.3 ps, 188.5 ps and 156.9 ps on
``ctl_clk``. It read 45.7 ps of skew on ``clk``, at the fast corner. The
latest ``clk`` pins are the registers of the taps' accumulator and of the
core control, behind their clock gates.

Port budgets count from the mean clock arrival at the block's port
registers. The neighbours are therefore balanced to the block's core tree,
not to its pin. The equalizer that launches ``smp_`` and the decoder that
drives ``fill_`` must clock their registers at the block's mean ``clk``
arrival, and the detector must capture ``det_`` there, so the top's tree
reaches the block's ``clk`` pin earlier than those registers by the block's
mean insertion delay. The AXI4-Lite master is balanced to ``ctl_clk`` in the
same way. The views give the earliest and the latest arrival, not that
mean, so a top-level tree builder must be given the port registers' means
above at the block's clock pins by hand. Otherwise it balances the pin
itself with the neighbours' registers, the block's registers then clock
later than the neighbours' by the whole insertion delay (up to 275.8 ps
at the slow corner in run r33), and the outputs lose that from their budgets
while the inputs lose it from their hold margin.

Each port register lies near its clock's mean (the sign-off of run r33 read
14.7 ps of port skew), and the views fold each port register's arrival
into that port's arcs, so timing at the top through the views sees what is
left. The latest port register of ``clk`` is the last flop of scan chain 6,
which feeds ``scan_out[6]`` and belongs to the taps' accumulator behind its
clock gate. The latest of ``ctl_clk`` is a read-data flop of the register
file. The block's worst hold path at the fast corner is a scan stitch inside
the queue, not a port path.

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
     - ``clk`` in shift
     - held at 0
     - 3,000 in, with the scan flops' SE pins held at 1
     - the scan enable of all scan flops and the test enable of all clock
       gates

The scan ports keep the sample side's 400 ps in functional mode, where the
chains are idle, and the functional ports keep their functional budgets in
shift mode, so that no path goes untimed.

The pins are placed by the floorplan script on the die edge, horizontal
layers on the west and east edges and vertical ones on the north and south
edges. Positions are from the south-west corner of the die (220.91 x 159.03
um) in orientation R0, as placed in the floorplan of run r16.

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
of a ``VDD`` strap (the first at x = 3.36 and 6.56 um), as built in run r16. The top's M9 grid must either continue these
straps, at the same x on the same net, or land on them from above. Neither has
been tried at a top yet.

The specification allows a static IR drop of 3% of the 0.7 V supply on each
rail, counted from the block's pins. On the workload the block's own drop
was 0.84% (5.9 mV) in run r33 (1.24% in run r19). The drop in the SoC's grid
up to the block's pins adds to it, so the SoC's grid may drop at most 2.16%
(15.1 mV) on each rail at those pins while the block draws its workload
power.

The workload (the bench's full-rate test at the typical corner) took 70.9 mW
in run r33: 46.6 mW in the SRAMs, 4.6 mW in the clock tree and 1.1 mW of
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
fill may fall at most 13 sectors behind the sample side (specification, Fill
port). Further behind, the sector comparisons wrap, and the fill can stall or
the reader can use the LLRs of an earlier sector. The AXI4-Lite master must
share ``ctl_rst_n``, as AXI4 requires. A write accepted in the cycle before
the control reset applies is done, but its response is dropped by the reset.

Test
----

Scan replaces all flops but the six of the reset synchronizers with ASAP7's
SDFH. The chains are stitched by the flow at placement, each in one clock
domain, and the tree stage orders each chain again so that it visits the
flops of one leaf net at a time. The order follows from the hand-off netlist,
and the build writes it to ``reports/scan_chains_cts.txt``, a chain number and
a flop a line from ``scan_in`` to ``scan_out``.

.. list-table:: Scan chains of run r33 (``make check-scan`` on the hand-off netlist)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - output
   * - 0 to 6
     - ``clk``
     - 702 each
     - not inverted
   * - 7
     - ``ctl_clk``
     - 187
     - inverted

SDFH has only an inverted output, so a chain with an odd number of flops
shifts out the complement of what went in, which only chain 7 does.
``test_mode`` is held high for the whole scan session, and the resets then
follow their pins directly, past the synchronizers. In shift both clocks run
at 100 MHz with ``scan_en`` high, which also holds the clock gates open. The
tester's budget is 3 ns each way on each ``scan_in`` and ``scan_out`` pin,
30% of the shift period. The block takes at most 7 ns from each reset pin to
the registers of its domain, which leaves the tester 3 ns of the period on the
resets too. No capture mode is constrained, so at-speed capture is not timed.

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
  beat must follow the commit's write response by at least the least commit
  time of the specification, with the words of the sector's first beats
  written.
* A commit made inside a sector stays pending until the reader begins a
  sector other than by a forced begin, and applies from that sector. The
  reader begins a sector in this way when it has read a whole sector, so the
  commit stays pending through a run of short sectors. No prepared LLR is
  dropped.
* ``STATUS`` bit 0 (underrun) shows that LLR 0 was used for data that the
  reader had not prepared, bit 1 (framing) a ``fill_tlast`` that was not on
  word 2047. Both are cleared by writing 1.

Known limits
------------

The block is signed off with no item of the sign-off or of ``tb/pending``
open. These are the limits that the top should know:

* Setup is met by +9.5 ps at the slow corner and hold by +15.0 ps at the
  fast one (run r33). The worst setup paths run from the start copies of
  the datapath's input register to the estimate's first product stage, and
  from the taps' accumulator to the variance's first stage (+10.8 ps). The
  threshold-voltage stage spent the setup slack above 40 ps at the slow
  corner on slower cells and registers wherever one could move. The flow reads input hold from
  the data inputs about 8 ps higher than the sign-off does, which its ECO
  corrects for (run r23).
* The clock-tree arcs of the views assume a sharp edge at the clock pin
  (Clocks, above).
* The SRAMs have a typical timing view only; paths through them are
  estimates at the slow and fast corners, with a wider derate in the
  constraints.

Hand-off views
--------------

``make handoff`` writes the views into ``build/iti_canceller/handoff/``, with a
manifest of the size and SHA-256 checksum of each. ``make handoff-commit``
copies the views that a top reads and the final netlist into ``handoff/`` in
the repository. Each of them begins with a note that it is generated.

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
   * - ``iti_canceller.v``
     - final netlist without taps and fillers
     - committed
   * - ``iti_canceller.gds``
     - layout, streamed with the platform's layer map, with the SRAMs as the
       kit's black boxes, written without time stamps
     - built only
   * - ``iti_canceller_slow.spef``, ``iti_canceller_fast.spef``
     - parasitics of the routed block, with a fixed date line. The platform's
       extraction rules hold one process corner, so both files carry the
       same extraction.
     - built only

The committed views and netlist are those of run r33's build. The GDS and
the SPEF files are too large to commit (each over 100 MB). Two builds of one
commit give the same bytes, so a rebuild can be checked against the manifest
of run r33's build below.

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
     - SHA-256
   * - ``iti_canceller.lef``
     - 56,361
     - ``49e788a3d25e9d6dbf27ac056b46aa5c39d245ee0bc56090ca6e9fd674529f1f``
   * - ``iti_canceller_slow.lib``
     - 224,487
     - ``dba203b8fe8dc026b9a869f03caa4280efd77786273bb141423f7a4830d19886``
   * - ``iti_canceller_fast.lib``
     - 224,118
     - ``6b9260ae21625f4016cd5098f91ba4c7fe99dc18654ba95b1cef631eb90c19b7``
   * - ``iti_canceller_func.sdc``
     - 164,408
     - ``a5e8f9741b49cc95ee821544c7bc2738f1ea1cc204bceaadc208e8e5ef91d8e5``
   * - ``iti_canceller_shift.sdc``
     - 588,038
     - ``5513a67afbe6e8ced83a35ab495e415fb69aef92f410748a3c0d1ffd9dbb31d3``
   * - ``iti_canceller.v``
     - 7,269,342
     - ``163a7dbb96e902571138dbc97d62ece8e8ef7c28538dab34ba2661cb65e174ad``
   * - ``iti_canceller.gds``
     - 107,269,948
     - ``9ed650f856429ef8c4ff3b3cdf17fdfd532ccec74e7e0ac0e4cce15c457d1a76``
   * - ``iti_canceller_slow.spef``
     - 107,760,230
     - ``92ca448dd773eee33cbf75f47d3b0ec6e35ec91110c932237bc0dc255cbb373e``
   * - ``iti_canceller_fast.spef``
     - 107,760,230
     - ``92ca448dd773eee33cbf75f47d3b0ec6e35ec91110c932237bc0dc255cbb373e``
