Runs r23 and r24: balance in front of the drivers
=================================================

Run r23 was ``make signoff THREADS=12`` of commit ``9bbce9b`` in the working
build folder, from the tree stage of run r21's placement. It changes the
balance (a BUFx2 in front of the driver of each early leaf or branch), keeps
each flop's own scan tap, and repairs setup at global route with 5 ps of
margin before and after the hold repair.

Tree stage and global route
---------------------------

.. code-block:: text

   Branch balance: 5 early branches delayed
   Leaf balance round 0: 79 of 329 leaf nets delayed, latest leaf mean 254.4 ps, target 257.1 ps
   Leaf balance round 1: 25 of 329 leaf nets delayed, latest leaf mean 254.4 ps, target 257.1 ps
   Leaf balance round 2: 10 of 329 leaf nets delayed, latest leaf mean 254.4 ps, target 257.1 ps
   Scan order: stitches between leaf nets 3128 before, 462 after

The tree came at 256.9 ps of insertion and 30.3 ps of skew at the slow corner
(161.4 / 18.1 ps fast), with 13,259 buffers and inverters after the stage.
One leaf net took a BUFx2 in each of the last three rounds and stayed early.
Global route had no overflow. Its repair ended at +3.2 ps of setup with no
violator (run r22: -13.3 ps) and 13,731 buffers and inverters.

ECO
---

.. code-block:: text

   Before the ECO: worst setup slack -22.4 ps, worst hold slack 8.6 ps, 19 pins over the slew limit
   Before the ECO: worst setup slack -11.1 ps, worst hold slack 13.9 ps, 0 pins over the slew limit
   Before the ECO: worst setup slack -3.6 ps, worst hold slack 14.5 ps, 0 pins over the slew limit

The routed database lost 25.6 ps against global route on paths such as
``position_low[12]`` to an SRAM's ``ce_in``, whose flop drove 15.1 fF at
190.8 ps of slew once routed. The three rounds ended at -1.9 ps in the flow's
final report.

Sign-off
--------

SIGNOFF FAIL with 27 checks passed: ``slack`` and ``rebuilt`` (the committed
views are release 1.1's).

.. code-block:: text

   fail setup/func/SS: -0.001933 ns (at least 0), u_core_control.init_tap[134]$_DFF_P_/QN to u_datapath.u_variance.v1_square[16]$_DFF_P_/D; 1 of 11326 endpoints miss, by 0.001933 ns in all

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - run r19
     - run r22
     - run r23
   * - setup, functional, slow corner
     - +4.2 ps
     - -4.1 ps
     - -1.9 ps
   * - hold, fast corner
     - +8.7 ps
     - +15.0 ps
     - +7.3 ps
   * - workload power
     - 73.88 mW
     - 72.27 mW
     - 71.21 mW
   * - clock / sequential / combinational power
     - 5.62 / 6.19 / 15.49 mW
     - 5.73 / 6.29 / 13.67 mW
     - 4.69 / 6.29 / 13.65 mW
   * - placed cells, wire length
     - 68,803, 591,968 um
     - 61,251, 470,325 um
     - 61,107, 470,529 um

The balance in front of the drivers took the clock power from 5.73 to
4.69 mW. The worst hold path is the input from ``fill_tdata[21]`` into the
fill buffer's second entry, +7.3 ps at the fast corner. The flow's
two-corner session read it at +15.1 ps, because the input delay counts from
``u2_accumulator[56]`` there (152.5 ps) and from ``init_tap[3]`` in the
sign-off's fast-corner session (144.7 ps).

After it
--------

* ``b0f414f``: the ECO runs up to five rounds, and a round acts while setup is
  under its 5 ps margin.
* ``0b34042``: the ECO's hold repair gives the 511 registers behind the data
  inputs 5 ps of extra hold uncertainty.

Run r24 was the ECO of ``b0f414f`` on run r23's routed database. It was
stopped in its third round, before any result, for ``0b34042``.
