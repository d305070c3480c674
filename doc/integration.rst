Integration notes
=================

The SoC instantiates ``iti_canceller`` once for each read channel. Both copies
use the same hardened block, with the views that ``make handoff`` writes.

Clocks
------

* ``clk`` (1.0 GHz) and ``ctl_clk`` (500 MHz) must come from one clock
  generator with rising edges aligned at the block's pins. Every second
  ``clk`` edge is a ``ctl_clk`` edge. The crossings inside the block are timed
  as synchronous paths, so the two clocks must not be treated as asynchronous
  at the top.
* The core tree inside the block is specified to at most 350 ps of
  insertion delay and 80 ps of skew at both corners. The neighbouring
  equalizer and detector are balanced to that tree, so the top must balance
  ``clk`` to the block's pin with the latency given in the block's Liberty
  view.
* Port budgets count from the mean clock arrival at the block's registers.

Resets
------

* ``rst_n`` and ``ctl_rst_n`` are asynchronous at the pins and synchronized
  inside. A reset takes effect on the domain's logic three edges after the
  pin falls, and the ready outputs fall one edge before that.
* The fill sender must share the core reset. A sender that is not reset with
  the core leaves the first sector after the reset misframed, and the framing
  flag sets.
* The AXI4-Lite master must share ``ctl_rst_n``, as AXI4 requires. A write
  accepted in the cycle before the control reset applies is done, but its
  response is dropped by the reset.

Test
----

* ``test_mode`` is held high for the whole of a scan session. It bypasses the
  reset synchronizers.
* ``scan_in[6:0]`` and ``scan_out[6:0]`` carry the chains on ``clk``,
  ``scan_in[7]`` and ``scan_out[7]`` the chain on ``ctl_clk``. Shift runs at
  100 MHz on both clocks with ``scan_en`` high, and the tester budget is 3 ns
  each way.

Power
-----

* The supply pins are on M9. The block's static IR drop is at most 3% of the
  supply, counted from its own pins. The drop in the SoC's grid comes on top.
* Each SRAM is taken at 3 mW on top of its Liberty view.

Firmware
--------

* Write the shadow set (``OFFSET``, ``SCALE``, ``STEP``, ``INIT_TAP``), then
  write 1 to ``COMMAND`` bit 0. Poll ``COMMAND`` bit 0 until it reads 0 to
  know that the set was taken.
* A commit made between sectors applies to the next sector. Give the first
  start beat at least 24 core cycles after the commit's write response, with
  the sector's first words filled.
* A commit made inside a sector applies from the sector after the one that
  the reader has begun, which is one or two sectors later. No prepared LLR is
  dropped.
* ``STATUS`` bit 0 (underrun) shows that LLR 0 was used for data that the
  reader had not prepared, bit 1 (framing) a ``fill_tlast`` that was not on
  word 2047. Both are cleared by writing 1.

Hand-off views
--------------

``make handoff`` writes the views into ``build/iti_canceller/handoff/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``iti_canceller.gds``
     - layout, streamed with the platform's layer map; the SRAMs are the
       kit's black boxes
   * - ``iti_canceller.lef``
     - abstract, with the supply pins on M9
   * - ``iti_canceller.v``
     - final netlist without taps and fill
   * - ``iti_canceller_slow.lib``, ``iti_canceller_fast.lib``
     - timing views, each written in a session that held only its own
       corner, from constraints without the port driving cell
   * - ``iti_canceller.sdc``
     - the functional constraints with the tree built
   * - ``iti_canceller.spef``
     - parasitics of the routed block; the platform's extraction rules have
       one process corner, so the file serves both corners

The block is not signed off yet. The README lists the open items, among them
a setup miss of 31.7 ps inside the block on the SRAM read path at the slow
corner, and a core tree of 359 ps insertion delay and 89 ps skew at that
corner against 350 and 80.
