Runs r21 and r22: first candidates of release 1.2
=================================================

Run r21 was ``make signoff THREADS=12`` in the working build folder on the
flow of ``a41dc3f`` (placement of trial l of run r20) with the tree stage of
that commit. Its placement equalled trial l's at 4 threads to the last figure.
It was stopped in detailed routing once the scan order of ``08a38bc`` was
ready, which changes every stage from the tree onwards. Its global route had
no overflow, -47.2 ps of setup before the repair and -2.8 ps after it, and
14,864 buffers and inverters.

Run r22 went on from run r21's placement in the same folder with the tree
stage of ``08a38bc``: branch balance, scan order by leaf net and delay cells
in the hold repairs. The excerpts are in ``runs/r22/``.

Tree stage and global route
---------------------------

.. code-block:: text

   Branch balance: 5 early branches delayed
   Leaf balance round 0: 95 of 329 leaf nets delayed, latest leaf mean 257.1 ps, target 257.1 ps
   Scan order: stitches between leaf nets 3128 before, 462 after
   [INFO RSZ-0046] Found 1678 endpoints with hold violations.

The tree came at 259.6 ps of insertion and 33.1 ps of skew at the slow corner
and 165.0 / 19.0 ps at the fast one, with 13,355 buffers and inverters after
the stage. Global route had no overflow. Its setup repair reached +0.1 ps, and
the hold repair that follows it resized 148 cells and left -13.3 ps on
``v1_two`` to ``v2_overflow``.

ECO
---

Before the first round the routed database read -8.2 ps of setup, -3.3 ps of
hold and 19 pins over the slew limit, on two-load nets of the fill buffer's
write logic below the middle of the row (up to 381 ps against 320). The
first round's hold repair placed 252 HB4xp67 delay cells between locked cells.
Its detailed route stopped with DRT-1231 on a queue register's D pin, and the
route of every signal net that follows such a stop left 137 violations (42
shorts, 46 end-of-line keep-outs, 15 spacing) that did not change from its
fifth iteration to its 64th, 58 of them within 2 um of a new cell. The route
stage before it had none. ``flow/eco.tcl`` now repairs hold with buffers
again, and the ECO was run once more from the same routed database:

.. code-block:: text

   Before the ECO: worst setup slack -8.2 ps, worst hold slack -3.3 ps, 19 pins over the slew limit
   ECO: 295 new or resized cells, 1405 nets rerouted
   Before the ECO: worst setup slack -19.3 ps, worst hold slack 14.2 ps, 0 pins over the slew limit
   ECO: 29 new or resized cells, 146 nets rerouted
   Before the ECO: worst setup slack -1.4 ps, worst hold slack 14.8 ps, 0 pins over the slew limit
   ECO: 2 new or resized cells, 13 nets rerouted

The first round's slew repair put a BUFx4f in front of 20 loads of
``v1_two[20]``, with 70.8 ps of slew, which cost 11 ps once extracted. The
third round fixed its one endpoint with a pin swap and read +6.5 ps on its
estimate.

Sign-off
--------

``signoff run`` on the build: SIGNOFF FAIL, with 27 checks passed and two
failed. ``rebuilt`` fails because the committed views are release 1.1's.
``slack`` fails on one endpoint:

.. code-block:: text

   fail setup/func/SS: -0.004058 ns (at least 0), u_datapath.u_taps.u2_accumulator[14]$_SDFF_PP0_/QN to u_datapath.u_variance.v1_square[14]$_DFF_P_/D; 1 of 11326 endpoints miss, by 0.004058 ns in all

.. list-table:: Sign-off figures against run r19
   :header-rows: 1

   * - figure
     - run r19
     - run r22
   * - setup, functional, slow corner
     - +4.2 ps
     - -4.1 ps
   * - hold, fast corner
     - +8.7 ps
     - +15.0 ps
   * - workload power, all / outside the SRAMs
     - 73.88 / 27.30 mW
     - 72.27 / 25.69 mW
   * - clock / sequential / combinational power
     - 5.62 / 6.19 / 15.49 mW
     - 5.73 / 6.29 / 13.67 mW
   * - placed cells
     - 68,803
     - 61,251
   * - wire length
     - 591,968 um
     - 470,325 um
   * - IR drop
     - 1.24%
     - 0.90%
   * - clock slew at most, port skew
     - 57.6 ps, 26.7 ps
     - 47.0 ps, 19.2 ps

By the sign-off's power per instance, the buffers that replace those of
timing-driven placement (design repair and synthesis) take 3.56 mW against
5.05 mW, and hold buffers 0.15 mW against 0.45 mW. The leaf balance went the
other way: its 100 cells took 1.57 mW against 1.17 mW for run r19's 130,
because each copy of a leaf's driver drives the whole leaf again, and a
branch copy the whole branch. The tree stage now puts a BUFx2 in front of the
driver instead, which then drives its net alone.

What changed after it
---------------------

* ``flow/eco.tcl``: hold repair with buffers, as above.
* ``flow/cts.tcl``: balance by a BUFx2 in front of the driver; the scan order
  keeps each flop's own scan tap, the net that fed its old successor (a buffer
  behind QN on 394 stitches), because moving every SI onto QN put the scan
  load straight on outputs such as ``v1_two``.
* ``flow/global_route.tcl``: setup repair with 5 ps of margin, before and
  after the hold repair.
