Run r20: placement and tree-stage trials for release 1.2
========================================================

Run r20 is a series of trials on the floorplan and power grid of run r19
(synthesis of ``22ad4b9``, unchanged), each a copy of ``flow/place.tcl`` with
one setting changed, run in a folder of its own at 3 or 4 threads. The flow of
commit ``5f77ba9`` is the base. Trials judge placement after the placement
repair at the slow corner, with estimated parasitics and ideal clocks, and
three of them went on through the tree stage and one to global route. The
trial scripts were not kept; the settings taken are in ``flow/place.tcl`` and
``flow/cts.tcl`` of release 1.2.

Where the read path went
------------------------

On run r19's placed database (``make check-read-path``, ``runs/r20/read_path_r19.txt``)
all 256 read-data registers stand in the column east of bank 7, at x = 213 um,
with the word selects and 3,698 of the 9,266 cells of the read path. Bank 0's
data runs 328 um from its pin to the farthest register. The SRAM pins stand in
the top half of each bank (``rd_out`` at y = 120 to 157 um, ``wd_in`` at 81 to
118 um), and global placement sees each ``rd_out`` net from the pin straight to
its pair select, because the read buffers are inserted after it. The pair
selects then go up towards their pins, into the only rows at that height
outside the fenced channels, which lie east of bank 7, and the word selects
and registers follow them. The write-data drivers of the fill buffer do the
same: with the buffers of trial a, 108 cells of the fill's write path stood in
the east column, with 41 cells of the reader's commit logic.

Trials
------

.. list-table:: Placement, slow corner after the placement repair (``flow/report.tcl`` and ``make check-read-path``)
   :header-rows: 1

   * - trial
     - change against the one named
     - buffers and inverters
     - setup WNS / TNS (ps)
     - LLR register to queue (ps)
   * - r19
     - release 1.1
     - 15,684
     - -8.0 / -419.4
     - -8.0
   * - a
     - r19, pair selects held at their channel's foot during global placement
     - 15,165
     - -6.8 / -195.3
     - -5.1
   * - b
     - a, the resizer's changes inside timing-driven placement not kept
     - 16,471
     - -6.7 / -116.1
     - -6.7
   * - c, f, g
     - b, the repair before placement with no gain or a gain of 8 or 16
     - same as b
     - same as b
     - same as b
   * - d
     - b, read-data registers also held under the middle of the row
     - 16,236
     - -25.2 / -1,186.0
     - -
   * - i
     - a, 35 ps of extra setup uncertainty on the read path's registers in the repair
     - 15,163
     - -6.8 / -91.4
     - +31.1
   * - h
     - i, no buffering before placement, resizer's changes not kept
     - 11,685
     - -5.1 / -25.4
     - +30.8
   * - k
     - h, synthesis buffers removed before placement
     - 10,995
     - -4.7 / -18.2
     - +37.5
   * - l
     - k, write-data drivers held below the middle of the row
     - 10,835
     - -4.8 / -23.2
     - +35.0
   * - m
     - l, synthesis buffers kept
     - 11,660
     - -4.8 / -23.0
     - -

The buffers of run r19's placement come from two gain-based steps. The repair
before placement inserted 6,875 buffers in 17,049 nets, whatever gain it was
given: trials c, f and g gave the same netlist as b (``-buffer_gain`` is
deprecated in this OpenROAD and ignored). The resizer inside timing-driven
placement then removed 10,523 buffers and inserted 9,938 of its own in its
first iteration and kept them (``keep resizer changes at: 1``, the default),
with 45 and 704 buffers for 22 and 250 slew violations, 86 capacitance
violations and 240 long wires in its two iterations. These are the 10,037
buffers and inverters of that class in run r18's account. Trial b shows that
not keeping them alone brings back the 6,875 of the repair before placement.
Trial h drops both. The repair after placement then fixes slew, capacitance,
fanout and long wires on the placed wires, with 3,162 buffers in 502 nets,
and setup is repaired where it fails. Trial k also removes the 3,942 buffers
of synthesis (the inverters stay), which the repair after placement replaces
with fewer, and its setup TNS was the best of the series.

Trial d shows that a fence for the registers is too strong: the alignment
lost 25 ps. Holding only the cells on the SRAM pins lets the placer put the
registers, which settled below banks 0 to 1 in trials a to m.

The mapping stage, LLR register through a mapper to a queue entry, is logic
and not wire. In trial a its worst path ran 20 cells deep over 952 ps, with
the registers and the queue within 25 um of each other. Placement alone
gained 3 ps there. The 30 ps target at placement is met with 35 ps of extra
setup uncertainty on the clock pins of the read-data registers, the LLR
registers and the queue entries during the placement repair only (trials h
to m).

Tree stage
----------

Trial h went through the tree stage with the flow of ``5f77ba9``. The fill
buffer's registers had followed its write-data drivers into the east column,
and the gated trees of the fill buffer's entries came at 409 ps at the slow
corner, 120 ps of skew and 5,387 hold buffers. Trial l holds the write-data
drivers below the middle of the row, with the fill registers' centroid at
x = 89 um under the ``fill_`` pins, and its tree came at 259.5 ps of
insertion and 32.5 ps of skew at the slow corner (164.1 / 18.1 ps fast).

Trial l's tree stage also let the hold repair use the platform's RVT delay
cells: 3,074 HB4xp67 took the place of BUFx2 cells, against 3,972 BUFx2 at run
r19's tree stage. The leaf balance delayed 200 of 329 leaf nets in its first
round and 88 in its second, a copy of each leaf buffer, 288 BUFx12f and
BUFx16f cells that the account put at 3.6 mW of workload power (1.2 mW for
run r18's 130). The ungated register tree came 30 ps or more before the
accumulator's gated tree, which sets the latest leaf mean at 257.1 ps.
The branch balance of ``flow/cts.tcl`` now delays a whole early branch once
at its top, where the copy's own delay keeps it within 5 ps of the target:
on trial l's placement it took 5 branches (the ungated register tree, one
group of the fill buffer's gates and three queue slots) and 95 leaf nets,
100 cells in all, for 259.6 / 33.1 ps at the slow corner and 165.0 / 19.0 ps
at the fast one. A first version that stopped its walk at the clock gates
delayed the root above the accumulator's gate too and overshot to 273 ps.

Scan stitches
-------------

On trial l's tree, with the branch balance and before the hold repair
(``runs/r20/scan_stitches_tree_stage.txt``, one-corner session at the fast
corner, whereas the flow's repair runs with both corners loaded), 2,713 of the
4,692 direct stitches (QN to SI) had less than the repair's 15 ps of hold
slack, against 549 other endpoints. Most of them miss by derates rather than
by skew:

* Only 314 of the violators join two flops of one leaf net. Their slack is 11
  to 15 ps at a skew within 5 ps: SDFHx1's clock to QN (fall 26 to 69 ps,
  median 33 ps) less its SI hold time (3 to 7 ps) and the 10 ps of hold
  uncertainty sits just under the margin.
* The other 2,399 join two leaf nets. Their nominal skew is within 5 ps, but
  the 5% derates on the unshared part of the two clock paths add a median
  10 ps against them, up to 25 ps where the paths split at a gate driver.
* A sort by arrival within each leaf would rescue 26 stitches. Zero skew with
  the derates left in would rescue 85.

The tree stage therefore orders each chain by leaf net after the tree is
built: a chain visits one leaf net at a time, in the order of the leaf nets'
mean place on the placement's chain, and each leaf's flops in their own order
there, so that a stitch stays short. Each chain keeps its flops, ports and
clock. On trial l's placement the stitches between leaf nets fell from 3,128
to 462, the hold endpoints that the tree stage's repair found from 3,390 to
1,678, and the buffers and inverters after the tree stage from 14,534 to
13,355. The order is written to ``reports/scan_chains_cts.txt``, and ``make
check-scan-cts`` shifts every chain on the tree stage's netlist against it.
Its fault case (two flops of chain 3 traded on the tree stage's database)
still fails as it must.

Trial l with the per-leaf balance went on to global route: no overflow,
-46.8 ps of setup before the repair and -3.2 ps after it (run r19: -117.6 and
-6.2 ps), and 15,156 buffers and inverters (run r19: 21,221).

Power at placement
------------------

``scripts/buffer_account.tcl`` on the placed databases with the workload's
activity (typical corner, estimated parasitics, no clock tree yet). The
sign-off's power needs a routed database (its extraction found no routed net
on a placed one), so the trials were judged with the account's power.

.. list-table::
   :header-rows: 1

   * - placed database
     - design (mW)
     - buffers and inverters (mW)
   * - run r18 (as r19)
     - 43.50
     - 5.13
   * - trial a
     - 42.72
     - 4.65
   * - trial h
     - 42.05
     - 3.80
   * - trial k
     - 42.41
     - 4.03

Not checked
-----------

The trials ran at 3 or 4 threads and the release flow at 12; placement of
trial l and of run r21 at 12 threads gave the same slack, cell count and read
path. Only trial l went to global route, and no trial was routed.
