Runs r25 and r26: the release candidate
=======================================

Both runs took run r23's routed database through a new ECO in the working
build folder, at 12 threads.

Run r25 was the ECO of ``0b34042``: five rounds, each acting while setup is
under its 5 ps margin, and 5 ps of extra hold uncertainty on the 511 registers
behind the data inputs during the hold repair. It was stopped at the hand-off
views, because its fifth round had made things worse. Run r26 is the same
ECO with ``a107d7b``, which logs every round's extracted timing and keeps the
best round. Its rounds repeated run r25's to the picosecond
(``runs/r26/eco_rounds.txt``, database, setup, hold and slew pins):

.. code-block:: text

   route -22.39 8.58 19
   eco_1 -11.60 14.10 0
   eco_2 2.48 14.09 0
   eco_3 -0.04 15.00 0
   eco_4 2.25 15.00 0
   eco_5 -0.04 15.00 0
   ECO keeps eco_4

The third and fifth rounds each swapped the pins of one cell on the worst
path and rerouted its nets, and each time the extraction read the path
2.3 ps worse than before the swap. The worst path runs from
``init_tap[134]``, behind the core control's gated tree at 265.2 ps, through
an AOI21x1 that drives 13.9 fF at 151 ps of slew, into ``v1_square[16]``,
whose leaf arrives at 208.0 ps.

Sign-off
--------

``signoff run -j 3`` on the build, without ``--record``: 29 checks passed and
``record`` failed, because it compares with release 1.1's figures in
``runs/signoff.csv`` (power 71.21 against 73.88 mW, wire 470,962 against
591,968 um, cell area 8,417 against 8,982 um2). ``rebuilt`` passed 6 of 6
with the views committed in ``335debd``. Setup +2.2 ps, hold +12.3 ps at the
fast corner, 71.21 mW on the workload.

Own checks (``make -k checks``): every check passed but the stage balance.

.. code-block:: text

   E1               1066        5.8  u_datapath.u_estimate.e1_product_sum[485]$_DFF_P_/D
   E2                255      130.3  u_datapath.u_estimate.e2_sum[42]$_DFF_P_/D
   V1                303        2.2  u_datapath.u_variance.v1_square[16]$_DFF_P_/D
   spread                     128.0  limit 100.0

Buffer account
--------------

``make buffer-account FULL=1`` on the build, with the workload activity
copied from an earlier build of the same synthesized netlist (its checksum
equal) instead of the 26-minute gate-level run. The full report is
``runs/r26/buffer_account.rpt``.

.. list-table:: Buffers and inverters by class, final database
   :header-rows: 1

   * - class
     - run r18
     - run r26
   * - synthesis
     - 3,245
     - 3,221
   * - SRAM read buffers
     - 1,024
     - 1,024
   * - repair inside timing-driven placement
     - 10,037
     - 0
   * - fanout trees before placement
     - 303
     - 0
   * - other placement repair (design, setup, ports)
     - 1,046
     - 6,543
   * - clock tree, with the balance
     - 702
     - 693
   * - hold repair on scan stitches
     - 3,816
     - 1,538
   * - other hold and setup repair at the tree stage
     - 762
     - 544
   * - global route, other
     - 472
     - 408
   * - ECO, other hold and slew
     - 182
     - 66
   * - total
     - 21,589
     - 14,037
