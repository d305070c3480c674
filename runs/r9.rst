Run r9: release attempt, completed in a second session
=====================================================

Run r9 was ``make signoff THREADS=12`` from a clean checkout of commit
``c622569`` with an empty build folder: the flow of run r6 with the channel
fences and the step that moves a buffer left on or above an SRAM into the
nearest channel. The excerpts are in ``runs/r9/``.

Placement
---------

Synthesis took 3 minutes and placement 27. Setup after placement was
-8.0 ps at the slow corner on the mapper stage, and the two stages of the
registered read kept their margin:

.. code-block:: text

   SRAM to word register            worst setup slack 102.9 ps
   word register to LLR register    worst setup slack 372.6 ps
   LLR register to queue            worst setup slack -8.0 ps

The input buffers of the ``fill_`` pins now stand in the top of the channel
beside their pins:

.. code-block:: text

   fill_tdata[0] -> input28709 BUFx2_ASAP7_75t_L at 121.9 156.3 (pin 120.4 158.9)
   fill_tdata[100] -> input28710 BUFx2_ASAP7_75t_L at 123.0 156.1 (pin 110.4 158.9)

``make check-floorplan`` on the placed database passed all 53 items, with
886, 947, 1,201 and 951 buffers, inverters and taps in the four channels and
no other cell. Utilization was 54.4% at the floorplan and 58.9% after
placement, with 62,862 standard cells, 4.0% of them SLVT.

Clock tree
----------

The tree took 16 minutes. The leaf balance needed one round (67 of 329 leaf
nets), every port register lay within 28.6 ps of its clock's mean arrival,
and the trunk rule went on 167 clock nets.

.. code-block:: text

   clock    corner  sinks      min     mean      max     skew    SRAM min..max
   clk      slow    4918    230.4    242.8    262.8     32.4     231.4..261.0
   clk      fast    4918    146.7    165.3    184.6     37.9     158.2..184.6
   ctl_clk  slow     190    203.9    232.5    240.4     36.4                -
   ctl_clk  fast     190    138.0    150.8    155.1     17.1                -

   clock    corner  setup WNS    setup TNS violators   hold WNS     hold TNS violators
   clk      slow         -7.8       -121.7       67       30.8          0.0        0
   clk      fast        218.7          0.0        0        0.4          0.0        0
   ctl_clk  slow        288.2          0.0        0       42.9          0.0        0
   ctl_clk  fast        636.2          0.0        0       14.1          0.0        0

Both corners are inside the tree-stage targets of 330 ps and 60 ps.

Global route
------------

The first route had no overflow. On its parasitics setup was -157.8 ps and
15 pins were over the slew limit; the repair's slew step inserted 42
buffers on 34 nets. The setup repair then began on the word registers of the
read stage (-146.7 ps) and stopped inside its incremental route:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (54, 139) usage=65535 limit=3300
   Error: global_route.tcl, 75 GRT-0228

A usage of 65535 is an unsigned count that went below zero, on an edge that
the incremental route had ripped up. The run had the trunk rule of double
width and spacing on 167 clock nets, the only nets with a non-default rule,
and run r6, which took the same repair with the same rule to the end, did
not meet it, so the cause is not settled. Commit ``7234607`` takes the rule
off before routing. The tree is well inside its targets without it, and r5's
routing growth of 16 ps on each figure leaves room.

``make signoff THREADS=12`` was started again in the same build folder on
that commit, which kept every stage up to the clock tree by its stamps and
reran global route. The first route again had no overflow (setup -162.3 ps
before repair). The repair ran to the end, the incremental route had no
overflow, and one pin was left over the slew limit:

.. code-block:: text

   clock    corner  setup WNS    setup TNS violators   hold WNS     hold TNS violators
   clk      slow         -5.0        -61.8       39       28.2          0.0        0
   clk      fast        193.9          0.0        0        0.7          0.0        0
   ctl_clk  slow        285.5          0.0        0       42.8          0.0        0
   ctl_clk  fast        630.0          0.0        0       15.3          0.0        0

   WORST PATHS BY REGISTER GROUP (start group -> end group, worst setup slack in ps, endpoints)
        -5.0     85  u_llr_path.u_aligner.llr -> u_llr_path.u_queue.g_slot.entry_sym
        -4.8     41  u_datapath.g_start_tap.in_start_copy -> u_datapath.u_variance.v1_square
        -3.6     32  u_llr_path.u_reader.g_scale_copy.scale_copy -> u_llr_path.u_queue.g_place.entry_sym

The read stage and the fill port are off the list. Utilization was 61.0%.
The hold margin at the fast corner (+0.7 ps on the global route's
estimate) is below the 15 ps that the repair aims at, which leaves the ECO's
hold step to the extracted timing.

Detailed route, ECO and finish
------------------------------

The previous stop ended the run in detailed routing. In the next session
``make signoff THREADS=6`` was started again in the same folder on commit
``c1c27dc``, whose only flow change since ``7234607`` is the ECO's second
routing pass after DRT-1231. Every stage to global route was kept by its
stamps. The six threads left room for run r10 beside it.

Detailed routing took 43 minutes at 6 threads and converged to no violation
in its seventh iteration (15,308 after the first). On the extracted
parasitics of the routed database the ECO found setup -7.1 ps on 8 endpoints
and hold +3.5 ps at the fast corner, below its 10 ps margin:

.. code-block:: text

   Before the ECO: worst setup slack -7.1 ps, worst hold slack 3.5 ps, 0 pins over the slew limit
   [INFO RSZ-0051] Resized 6 instances: 1 up, 0 up match, 0 down, 5 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   ECO: 24 new or resized cells, 49 nets rerouted
   ECO detailed route violations: 0

This is the first use of the ECO stage on a routed database of this design:
the 18 hold buffers were placed, their nets routed again and the router
ended with no violation after 16 minutes. The final database:

.. code-block:: text

   clock    corner  setup WNS    setup TNS violators   hold WNS     hold TNS violators
   clk      slow          0.8          0.0        0       35.0          0.0        0
   clk      fast        179.6          0.0        0       10.0          0.0        0
   ctl_clk  slow        262.2          0.0        0       34.2          0.0        0
   ctl_clk  fast        624.3          0.0        0       14.9          0.0        0

   standard cells 70222 (logic 42080, buffers and inverters 23007, flops 6, scan flops 5094, clock gates 35)
   utilization 61.0%, threshold voltage: LVT 22.9%, RVT 70.8%, SLVT 6.4%

The routed layout is ``runs/r9/final.png``. ``make check-clock-tree`` on the
final database (``runs/r9/clock_tree.rpt``):

.. code-block:: text

   corner  insertion  skew   (ps, limits 350 and 80)
   slow        280.9  47.0
   fast        197.9  47.5

Routing added 5.6 ps of insertion at the slow corner to the tree stage's
measure of the same check (275.3 ps), and 8.6 ps of skew (38.4 ps).

Sign-off
--------

``signoff run signoff/iti_canceller.toml -j 8 --record`` took 33 minutes
(``runs/r9/signoff_summary.txt``): SIGNOFF FAIL, 25 checks passed.

* slack and electrical failed only because their pending rows (setup on the
  read path, the 38 slow data pins) now have nothing under them: setup is
  +0.8 ps at the slow corner and no pin is over the slew limit.
* clocks stayed open: 71.46 ps of clock slew at the typical corner on 20
  clock pins of the fill buffer's data registers, against 60, in both modes.
* rebuilt stayed open: no view was committed yet.

Slack per corner and mode from the sign-off's figures:

.. code-block:: text

   mode   corner   setup (ps)   hold (ps)
   func   SS            0.8        35.2
   func   TT          136.2        22.1
   func   FF          177.5        10.0
   shift  SS         5795.3        35.2
   shift  TT         6141.1        22.1
   shift  FF         6307.3        10.0

Hold is at least +10.0 ps at every corner in both modes, above the closure
target of +5 ps at sign-off. The sign-off read 242.5 ps of clock latency, 44.8 ps
of skew, 30.1 ps of port skew, 1.25% of static IR drop (8.7 mV) and
73.9 mW on the workload. The project's own checks (``make -k checks``)
passed, the hand-off views' check with them.

Clock slew at the typical corner
--------------------------------

The flow loads the slow and the fast corner only, so the miss was read with
``scripts/clock_slew_typical.tcl`` on the final database
(``runs/r9/clock_slew_typical.rpt``) and its leaf nets with
``scripts/clock_leaves.tcl`` (``runs/r9/clock_leaves.rpt``):

.. code-block:: text

   net                                                   regs  far (um)  buffer (um)   registers (um)
   clknet_4_10_0_u_llr_path.u_fill.g_entry[1].entry_clk     6      84.0  147.4,55.1    190.8,25.6
   clknet_4_11__leaf_u_llr_path.u_fill.g_entry[0].entry_clk 9      65.8  154.1,43.7    187.7,24.4
   clknet_4_3_0_u_llr_path.u_fill.g_entry[1].entry_clk      6      65.5  150.5,43.2    189.2,24.1

Below the two clock gates of the fill buffer's entries, whose data registers
are spread over the east half, the tree builder left leaf buffers where its
H-tree put them, up to 73 um from the middle of their registers, with its
dummy load beside the buffer. Each such leaf carried a 60 to 85 um wire and
gave 60 to 71 ps at the typical corner. Commit ``2bbed5a`` moves every leaf
buffer that is more than 10 um from the middle of its registers there,
with its dummy loads, before the leaf balance measures the tree. On the
tree of r9 that moves 19 buffers. Run r11 takes it.

The same probe shows 105 to 192 ps at the typical corner on the clock pins
of the 23 clock gates of ``clk``. The clock-gate step hangs each gate two
levels up the tree, which puts all 23 on the root net ``clknet_0_clk``,
with 25 loads over 85 um. The sign-off judges the register clock pins
(5,100) and not the gates' pins; the gates' outputs are rebuffered, and the
tree's insertion and skew pass. It is listed as a weakness in the README.

Run r10, a clean ``make signoff THREADS=8`` of ``c1c27dc``, repeated every
figure of this run to the last digit (``runs/r10.rst``).
