Runs
====

Each run that decided something has a record here, with short report
excerpts in a folder of its own. Figures in the other documents name the run
that made them.

.. list-table::
   :header-rows: 1
   :widths: 6 12 30 52

   * - run
     - commit
     - what ran
     - result and decision
   * - r1
     - before ``8e1cf61``
     - first netlist through placement
     - Placed ``clk`` setup -39.5 ps, inside the -50 ps bound. The worst
       stages (reader alignment -39.5 ps, V1 and V2 -17 to -18 ps) got kept
       select, step and scale copies in the RTL, which ``8e1cf61`` holds.
       Its reports were lost with the machine it ran on and are not kept
       here.
   * - r2
     - ``8e1cf61``
     - placement of the changed RTL
     - Stopped when the machine was replaced, with no result. Run r3 repeats
       it.
   * - r3
     - ``95ddd94``
     - placement, clock tree, global route (``runs/r3.rst``)
     - Placed -14.5 ps. The tree showed a gating-check miss of 72 ps at the
       fill skid buffer's clock gates, whose enable came from
       ``fill_tvalid``, and 82 ps of skew. The gate enables moved to
       registers, and the tree got a leaf balance step.
   * - r4
     - ``3cc064b``
     - placement, clock tree with leaf balance, global route
       (``runs/r4.rst``)
     - Placed -17.9 ps, skew 33 ps, but 355 ps of insertion at the slow
       corner, set by the trees below the clock gates. The repaired design,
       routed again from the start, lost 174 ps on the SRAM read paths.
       Clock gates moved up the tree, and the repaired routes are now kept.
   * - r5
     - ``3cc064b``, flow ``530e04a``
     - clock tree, global and detailed route, ECO, GDS, sign-off
       (``runs/r5.rst``)
     - Routed with no violation. Final setup -31.7 ps on the SRAM read path,
       hold met at both corners, insertion 359.1 ps and skew 89.3 ps at the
       slow corner. The full sign-off's failing items stand in
       ``signoff/pending``.
