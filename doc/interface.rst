ITI canceller interface
=======================

This is what is seen at the ports and registers of ``iti_canceller``. The
behaviour behind them is in the specification.

Ports
-----

Every input is sampled on the rising edge of its clock. Every ``det_`` and
``axil_`` output and ``fill_tready`` comes straight from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``ctl_clk``
     - in
     - 1
     -
     - south
     - control clock, 500 MHz, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - south
     - control reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, test enable of the clock gates
   * - ``scan_in[7:0]``
     - in
     - 8
     - both
     - south
     - scan chain inputs (chains 0 to 6 ``clk``, chain 7 ``ctl_clk``)
   * - ``scan_out[7:0]``
     - out
     - 8
     - both
     - south
     - scan chain outputs
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - west
     - beat valid
   * - ``smp_start``
     - in
     - 1
     - ``clk``
     - west
     - first beat of a sector (with ``smp_valid``)
   * - ``smp_data[31:0]``
     - in
     - 32
     - ``clk``
     - west
     - samples 4k to 4k + 3, sample 4k + j in bits 8j + 7 to 8j
   * - ``det_valid``
     - out
     - 1
     - ``clk``
     - east
     - beat valid, 4 cycles after ``smp_valid``
   * - ``det_start``
     - out
     - 1
     - ``clk``
     - east
     - start beat (``smp_start`` with ``smp_valid``), 4 cycles later
   * - ``det_residual[31:0]``
     - out
     - 32
     - ``clk``
     - east
     - residuals, lane j in bits 8j + 7 to 8j; 0 without a beat
   * - ``det_variance[23:0]``
     - out
     - 24
     - ``clk``
     - east
     - variances, lane j in bits 6j + 5 to 6j; 0 without a beat
   * - ``fill_tvalid``
     - in
     - 1
     - ``clk``
     - north
     - AXI4-Stream valid
   * - ``fill_tready``
     - out
     - 1
     - ``clk``
     - north
     - AXI4-Stream ready
   * - ``fill_tlast``
     - in
     - 1
     - ``clk``
     - north
     - last word of a sector (word 2047)
   * - ``fill_tdata[127:0]``
     - in
     - 128
     - ``clk``
     - north
     - 16 LLRs, position 16w + l in bits 8l + 7 to 8l
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
     - ``ctl_clk``
     - north
     - write address handshake
   * - ``axil_awaddr[7:0]``
     - in
     - 8
     - ``ctl_clk``
     - north
     - byte address; bits 1 and 0 are ignored
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - ``ctl_clk``
     - north
     - write data handshake
   * - ``axil_wdata[31:0]``
     - in
     - 32
     - ``ctl_clk``
     - north
     - write data; the slave has no byte strobes, every write is whole
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
     - ``ctl_clk``
     - north
     - write response handshake
   * - ``axil_bresp[1:0]``
     - out
     - 2
     - ``ctl_clk``
     - north
     - OKAY (0) or SLVERR (2)
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - ``ctl_clk``
     - north
     - read address handshake
   * - ``axil_araddr[7:0]``
     - in
     - 8
     - ``ctl_clk``
     - north
     - byte address; bits 1 and 0 are ignored
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
     - ``ctl_clk``
     - north
     - read data handshake
   * - ``axil_rdata[31:0]``
     - out
     - 32
     - ``ctl_clk``
     - north
     - read data; 0 with SLVERR
   * - ``axil_rresp[1:0]``
     - out
     - 2
     - ``ctl_clk``
     - north
     - OKAY (0) or SLVERR (2)

Port timing
~~~~~~~~~~~

Budgets outside the block, counted from the mean clock arrival at the block's
registers: ``smp_`` inputs and ``det_`` outputs 400 ps, ``fill_`` 550 ps both
ways, ``axil_`` 900 ps on ``ctl_clk``. Ports are driven by a BUFx2 and loaded
with 5 fF. The resets are asynchronous, bounded at one core period to their
synchronizers.

AXI4-Lite slave
---------------

The slave handles one write and one read at a time.

* Write. In a cycle with ``axil_awvalid`` and ``axil_wvalid`` both high, no
  response pending (``axil_bvalid`` low) and ``axil_awready`` low, the slave raises
  ``axil_awready`` and ``axil_wready`` together for the next cycle. The
  handshake completes there, the register is written at that edge, and
  ``axil_bvalid`` rises with it, held until ``axil_bready``.
* Read. In a cycle with ``axil_arvalid`` high, no read data pending
  (``axil_rvalid`` low) and ``axil_arready`` low, the slave raises ``axil_arready`` for the next cycle.
  The handshake completes there, and ``axil_rdata`` and ``axil_rvalid`` take
  the register's value at that edge, held until ``axil_rready``.
* A write and a read that complete at the same edge, to one address, return
  the value from before the write.
* A ready output never rises while the domain is in reset, and falls one
  cycle before the domain's logic resets.

Registers
---------

Addresses are byte addresses of 32-bit registers. Fields read back as written,
zero-extended. Reads of unused bits return 0. A read of an address not in the
table, a write to it, and a write to a read-only register return SLVERR and
change nothing. Shadow registers take effect only through a commit.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x00
     - ``TAP_COUNT``
     - RO
     - 7:0
     - TAPS
     - number of taps
   * - 0x04
     - ``COMMAND``
     - W, R
     - 0
     - 0
     - write 1: commit the shadow set; read: pending, 1 until the set is taken
   * -
     -
     -
     - 1
     - 0
     - write 1: snapshot the live taps; read: busy, 1 until the snapshot is
       taken
   * - 0x08
     - ``STATUS``
     - R, W1C
     - 0
     - 0
     - underrun: an entry was used as LLR 0 because the reader had not
       prepared it
   * -
     -
     -
     - 1
     - 0
     - framing: ``fill_tlast`` was not on word 2047
   * - 0x0C
     - ``OFFSET``
     - RW, shadow
     - 11:0
     - 0
     - down-track offset in samples, two's complement
   * - 0x10
     - ``SCALE``
     - RW, shadow
     - 1:0
     - 0
     - scale code: 0 for 1, 1 for 0.875, 2 for 0.8125, 3 for 0.75
   * - 0x14
     - ``STEP``
     - RW, shadow
     - 2:0
     - 4
     - step size: each update is U x 2^(7 - step) in the 23-bit accumulator
   * - 0x40 + 4t
     - ``INIT_TAP``\ t
     - RW, shadow
     - 15:0
     - 0
     - initial value of tap t (upper 16 of its 23 bits), t = 0 to TAPS - 1
   * - 0x80 + 4t
     - ``SNAP_TAP``\ t
     - RO
     - 15:0
     - 0
     - snapshot of tap t (upper 16 bits)

``COMMAND`` and ``STATUS`` are read from core registers, and the snapshot
registers are core registers. They keep their values through a control reset.
``STATUS`` and the snapshot clear with a core reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - reader and fill on one bank in one cycle
     - the fill writes; the reader reads that bank in a later cycle
   * - commit while the reader is working on a sector that has not started
       and the sample side is inside a sector
     - held; the set is taken when the reader begins the sector after it,
       and no prepared entry is dropped
   * - commit while the sample side is between sectors
     - the reader restarts on the next sector with the new set; the next
       start beat must follow the commit's write response by at least the
       least commit time (specification, Least commit time), with the words of
       the sector's first beats written, or the first beats underrun
   * - start beat of a short sector with a commit held
     - the reader begins the new sector on the set it has, and the commit
       stays pending until the reader begins a sector other than by a forced
       begin
   * - commit seen in the cycle after the start beat is at the ports
     - held, as inside a sector
   * - commit in the cycle in which the reader begins a sector
     - the reader takes the new set
   * - write-one-to-clear and a new event in the same core cycle
     - the flag stays set
   * - snapshot and a tap update at the same edge
     - the snapshot holds the value before the update
   * - AXI4-Lite read and write to one address completing at the same edge
     - the read returns the old value
   * - start beat and updates in flight
     - the updates of the four beats before the start beat are dropped, and
       the start beat loads the initial taps
   * - start beat before the reader has prepared the first window
     - the missing entries are LLR 0, the underrun flag sets, and the reader
       skips them
   * - start beat of a short sector
     - the old sector's remaining entries are dropped, the new sector's
       prepared entries are kept
   * - commit or snapshot during a core reset
     - a commit updates the committed set, which the reader takes when it
       begins sector 0 after the reset; a snapshot is taken in the first core
       cycle after the reset
