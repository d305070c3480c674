Run r18: ECO with the 15 ps hold margin
=======================================

Run r18 took run r17's routed database through the ECO of ``60f441c``,
whose hold margin is 15 ps instead of 10, then through finish and the
hand-off views (``make handoff THREADS=12``), and ran ``signoff run
signoff/iti_canceller.toml -j 8`` on the build with the views copied into
``handoff/``. Its views and final netlist are the ones committed in
``5f77ba9``, the release commit. The excerpts are in ``runs/r18/``.

ECO
---

``runs/r18/eco.rpt``:

.. code-block:: text

   Before the ECO: worst setup slack -16.9 ps, worst hold slack 5.4 ps, 2 pins over the slew limit
   [INFO RSZ-0038] Inserted 8 buffers in 9 nets.
   [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
   [INFO RSZ-0032] Inserted 333 hold buffers.
   ECO: 346 new or resized cells, 1731 nets rerouted
   Before the ECO: worst setup slack 4.8 ps, worst hold slack 11.8 ps, 0 pins over the slew limit
   [INFO RSZ-0032] Inserted 22 hold buffers.
   ECO: 22 new or resized cells, 95 nets rerouted
   Before the ECO: worst setup slack 4.2 ps, worst hold slack 14.3 ps, 0 pins over the slew limit
   [INFO RSZ-0032] Inserted 5 hold buffers.
   ECO: 5 new or resized cells, 18 nets rerouted

The first round repairs the same setup and slew misses as in run r17, and
345 hold endpoints below 15 ps instead of 35 below 10 ps. The 360 hold
buffers of the three rounds cost 0.9 ps of setup against run r17 (+4.2 ps
after the last extraction, against +5.1 ps). The final report reads hold
+15.0 ps at the fast corner.

Sign-off
--------

``runs/r18/signoff_summary.txt``: SIGNOFF PASS, 30 checks, with the
committed views and netlist equal to the built ones (6 of 6).

.. list-table:: Sign-off figures (ps)
   :header-rows: 1

   * - figure
     - run r17 (ECO margin 10 ps)
     - run r18 (ECO margin 15 ps)
   * - setup, functional, slow / typical / fast
     - +5.1 / +150.9 / +190.0
     - +4.2 / +149.5 / +187.9
   * - hold, both modes, slow / typical / fast
     - +24.8 / +16.1 / +4.6
     - +25.6 / +20.4 / +8.7
   * - clock latency / skew / port skew (``clk``, slow)
     - 237.4 / 42.3 / 26.5
     - 237.3 / 42.2 / 26.7
   * - clock slew, typical
     - 57.6
     - 57.6

The worst hold path is still the input from ``fill_tdata`` into the fill
buffer's first entry. The worst setup paths run from the aligner to the
queue. Release 1.0's worst setup path, ``init_tap`` to ``v1_square`` at
+1.7 ps, now has +16.3 ps in the final report, since the ``init_tap``
registers hang below a clock gate whose registers now clock about 12 ps
earlier (tree stage, typical corner, ``runs/r17/``), which launches the path
earlier.

Other figures of the report: 73.9 mW on the workload (46.6 mW in the SRAMs,
5.6 mW in the clock tree, 1.2 mW of leakage), 1.24% of IR drop (8.7 mV),
68,803 placed cells at 60.7% utilization, 591,968 um of wire, no router
violation. On the final database ``make check-gate-slew`` reads 10.5 to
26.0 ps on the ``clk`` gates and 27.3 to 30.6 ps on the ``ctl_clk`` gates at
the typical corner, and ``make check-views`` passes its 59 items with every
clock-tree arc within 0.1 ps of its arrival.

Buffer account
--------------

``make buffer-account`` on this run's stage databases
(``runs/r18/buffer_account.rpt``) finds 21,589 buffers and inverters among
68,803 cells (31.4%), 1,973 um2 and 11.45 mW of the 49.8 mW that it counts
for the design (each SRAM with its Liberty view alone). The classes are
those of run r17 (``runs/r17.rst``) up to the ECO, whose three rounds add 368
cells here: 360 hold buffers (186 on scan stitching, 135 on register to
register paths, 21 at SRAM pins and 18 on port paths) and 8 slew buffers.
The repair inside timing-driven placement gives 10,037 (46%), the scan
chains' hold buffers 3,816 (18%, 0.35 mW), and the clock tree 702 (3%) with
5.57 mW, half of the buffers' power.


Clock tree
----------

``make check-clock-tree`` and ``check-clock-tree-cts`` on this build:

.. code-block:: text

   database  corner  clk insertion / skew   ctl_clk insertion / skew   targets
   final     slow    274.7 / 46.4 ps        234.3 / 39.2 ps            350 and 80
   final     fast    192.4 / 43.8 ps        147.7 / 17.8 ps            350 and 80
   tree      slow    273.2 / 35.9 ps        246.9 / 37.0 ps            330 and 60
   tree      fast    189.6 / 36.3 ps        158.3 / 16.7 ps            330 and 60

Against run r16 the routed ``clk`` tree is 12.3 ps shorter at the slow
corner (287.0 ps) with 4.9 ps less skew (51.3 ps).
