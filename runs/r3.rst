Run r3: first clock tree and global route
=========================================

The netlist of commit ``95ddd94`` (53,442 cells) was taken through placement
and clock tree synthesis with ``make cts THREADS=8``, and then through global
route with the stage script run by hand on a copy of the tree database, at 4
threads. The excerpts are in ``runs/r3/``.

Placement
---------

Placed timing at the slow corner met the placement target of -50 ps.

.. code-block:: text

   clock       setup_wns    setup_tns  violators   hold_wns
   clk             -14.5       -167.9         77        4.1
   ctl_clk         205.3          0.0          0       16.7

The worst group was the SRAM read through the aligner (43 endpoints at
-14.5 ps), followed by the scale copies into the queue (-7.6 ps).
Utilization was 58.0% and SLVT 5.4% of the instances.

Clock tree
----------

After the tree and the repairs, two faults showed up.

.. code-block:: text

   -72.6      2  port fill_tvalid -> u_llr_path.u_fill.g_entry.u_gate.u_icg
   -28.8      1  port fill_tvalid -> u_llr_path.u_fill.fill_tready

   clock    corner  sinks      min     mean      max     skew    SRAM min..max
   clk      slow    4626    230.8    275.4    313.0     82.2     230.8..253.9

The skid buffer's clock gates took their enable from ``fill_tvalid``. A gate
sits near the root of the tree, so its clock pin came at 138 ps against the
285 ps mean that the 550 ps port budget counts from, and the ICG needs 79 ps
of setup. No placement can close that path. The ready register had the same
port behind a two-bit add and compare.

The core tree missed the 80 ps skew target at the slow corner. The SRAM clock
pins were fed two levels above the leaves and came 45 ps before the
registers. The latest registers, 765 of them, were the estimate stage's
products in the west half, whose tree nets drive up to 18 leaf buffers across
50 um and reached their leaves 40 ps after the rest. Eight sample input
registers at the west edge came 37 to 40 ps after the mean, beyond the 30 ps
that port registers are allowed.

A trial that moved the late registers one level up made them no earlier,
because the new buffers lengthened the same slow tree nets (42 ps at worst).

Global route
------------

The first route needed ten extra iterations and then had no overflow, at
26% of the resources (M2 41%, M3 41%, M7 4%). Setup was -137.5 ps and hold
-15.7 ps before repair. After repair the incremental route stopped with
GRT-0116, because it does not run the extra iterations.

Changes
-------

* RTL: the skid buffer's gates open on ``fill_tready`` alone, a registered
  signal, and ``fill_tvalid`` only selects between two ready and count values
  formed from registers.
* Clock tree: the SRAMs hang one level lower, beside their leaf, and a leaf
  balance step delays every leaf net whose mean sink arrival lies more than
  20 ps before the latest.
* Global route: after repair the design is routed again from the start, with
  extra iterations, and the stage stops on any overflow.

Detailed routing was not started on this netlist.
