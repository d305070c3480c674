Run r31: new layout of the mended RTL, stopped in the ECO
=========================================================

Run r31 is ``make signoff THREADS=12`` in a clean checkout of commit
``4798f18`` with an empty build folder, the first layout of the RTL with
5-bit sector numbers and command detection in the first core cycle of a
control reset. Its stages up to routing took 17 minutes on an idle machine:

.. code-block:: text

   synth + floorplan + pdn    1 min
   place                      3 min
   cts                        2 min
   global_route               3 min
   route                      8 min, no violation

Slow-corner setup and fast-corner hold of ``clk`` at each stage, from the
stage reports (ps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
   * - place
     - -2.9
     - +8.4
   * - cts
     - -1.9
     - +13.7
   * - global_route
     - -46.3
     - +9.3
   * - route, extracted
     - -10.3
     - +6.7

Release 1.2.1's build (run r30) had -22.4 ps at the same point, so the
mended RTL routes no worse.

ECO
---

The first ECO round repaired 18 slew pins with 29 buffers, resized 10 cells
for setup and added 267 hold buffers, and rerouted the 1,373 nets on the
312 new or resized cells. Its incremental detailed route went from 3,799 to
288 violations in two iterations and then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_llr_path.u_queue.window_var\[12\]$_SDFF_PP0_/SI does not have access point
   ECO detailed route stopped with DRT-1231, routing every signal net again: DRT-1231

The pin's net (from a hold buffer that global route had placed) was not
touched by the ECO, and no cell near it moved. The flow's answer to
DRT-1231 was to destroy every signal wire and route again in the same
session. That route stood at 198 violations from its sixth iteration to its
64th (63 shorts, 51 end-of-line keep-outs, 37 rechecks, 23 spacing and 24
others, spread over the whole core), so the stage stopped with
``eco_1_violations.odb``.

Diagnosis on copies of the round, each at 12 threads:

* The database written after the round's incremental global route, routed
  in a new session as the round does it: the same 3,799 and 288 violations
  and the same DRT-1231. Running ``pin_access`` first changed nothing.
* The same database with every signal wire removed, routed in a new
  session: 15,506, 1,738, 128, 33, 1, 1 and 0 violations in seven
  iterations.

The access failure is a property of that routing state, and the stall comes
from routing a second time in the session of the failed route. Commit
``a52e6ef`` keeps the database of each round just before its detailed route
and, on DRT-1231, routes every signal net again from the round's global
routes in a session of its own (``flow/eco_reroute.tcl``). Run r32 continues
this build from its routed database with that change.
