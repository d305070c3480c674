Run r32: first release run of release 1.3, stopped in the threshold-voltage stage
=================================================================================

Run r32 is ``make signoff THREADS=12`` in a clean checkout of commit
``1cdd792`` with an empty build folder. Every stage up to routing repeated
run r31's (the synthesized netlist and the global-route report are byte for
byte the same), and the ECO, with the reroute in a session of its own
(``a52e6ef``), finished its five rounds. The machine ran a CI run
(``.ci/run``) beside its threshold-voltage stage and was otherwise idle.

.. code-block:: text

   synth + floorplan + pdn    1 min
   place                      3 min
   cts                        2 min
   global_route               3 min
   route                      8 min
   eco (five rounds)         24 min
   vt                        14 min, refused by its closing test

ECO rounds, worst setup and hold slack on each round's extraction (ps) and
pins over the slew limit:

.. code-block:: text

   route  -10.32   6.72  18
   eco_1    0.98  13.70   0    DRT-1231, every signal net routed again in a new session, 0 violations
   eco_2    4.79  14.99   0
   eco_3    3.73  15.01   0
   eco_4    5.07  15.01   0    kept
   eco_5    5.07  15.01   0

Threshold-voltage stage
-----------------------

.. code-block:: text

                                          before      after
   worst setup slack, ps                     5.1        9.5
   worst hold slack, ps                     15.0       14.9
   cells swapped to a faster flavor: 59
   cells swapped to a slower flavor: 2335 from SLVT, 10736 from LVT, 3750 registers
   Error: vt.tcl, 244 the threshold-voltage swaps broke a limit, see build/iti_canceller/reports/vt.txt

The closing test requires the worst hold slack to stay at 15 ps or where it
was. The new worst hold path is the scan stitch from
``u_variance.v2_overflow[13]`` to ``v2_overflow[30]/SI`` at the fast corner,
15.09 ps before the stage and 14.95 ps after it, with both registers left at
LVT. The register's QN also drives an AND4 (``_69854_``), which the recovery
moved from LVT to RVT. Its lighter input took the net from 1.86 to 1.82 fF,
and QN arrived 0.15 ps earlier. The recovery checked the setup slack of a
cell's drivers but not their hold slack.

Commit ``2989443`` makes both loops of the stage keep a swap only if the hold
slack through the cell's drivers stays over the 15 ps margin or where it
was. Run on a copy of this build's ECO result at 12 threads, the stage then
passed its closing test:

.. code-block:: text

                                          before      after
   worst setup slack, ps                     5.1        9.5
   worst hold slack, ps                     15.0       15.0
   cells swapped to a faster flavor: 59
   cells swapped to a slower flavor: 2335 from SLVT, 10734 from LVT, 3750 registers

Run r33 is the next release run, of a commit that holds the change.
