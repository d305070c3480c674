Run r10: clean make signoff of c1c27dc
======================================

Run r10 was ``make signoff THREADS=8`` from a clean checkout of commit
``c1c27dc`` with an empty build folder: synthesis, every flow stage to the
hand-off views, ``signoff run signoff/iti_canceller.toml -j 8 --record`` and
``make -k checks``, in one command. It ran beside the last stages of run r9
(6 threads), so the machine carried 14 flow threads for most of it.

Time
----

The whole command took 180 minutes, from 14:13 to 17:13.

.. code-block:: text

   stage          minutes
   synthesis            2
   floorplan, grid      2
   placement           17
   clock tree          11
   global route        24
   detailed route      44
   ECO                 31   (extraction, repair, incremental and detailed route)
   finish               6
   hand-off views       8
   sign-off            26
   own checks           9

Result
------

Every figure equals that of run r9, whose stages from detailed routing on
ran at 6 threads in another session: the placement, tree and global-route
reports, the final timing report, ``runs/signoff.csv``, and the hand-off
views that a top reads and the netlist, which have the same checksums. The
GDS and the SPEF files have the same sizes (111,751,814 and 115,425,063
bytes) and differ only in the time they were written: the SPEF files in
their ``*DATE`` line, and the GDS, compared record by record, in the time
stamps of 191 library and structure records and in no other of its
11,968,845 records. The flow therefore repeats at 6, 8 and 12 threads on
this machine.

The verdict was that of r9, SIGNOFF FAIL:

.. code-block:: text

   fail pending/slew/func/SS: nothing fails under the pending row iti_canceller:electrical:slew/func/SS: remove the row
   fail pending/slew/shift/SS: nothing fails under the pending row iti_canceller:electrical:slew/shift/SS: remove the row
   fail pending/setup/func/SS: nothing fails under the pending row iti_canceller:slack:setup/func/SS: remove the row
   fail slew/func/TT: 71.46 ps (at most 60), u_llr_path.u_fill.g_entry[0].data[30]$_DFF_P_/CLK; 20 of 5100 pins over
   fail slew/shift/TT: 71.46 ps (at most 60), u_llr_path.u_fill.g_entry[0].data[30]$_DFF_P_/CLK; 20 of 5100 pins over
   SIGNOFF FAIL iti_canceller (not signed off): 25 passed; failed: slack, electrical; open: clocks, rebuilt

The three pending rows whose items now pass were removed, and the clock
slew miss at the typical corner is taken up by run r11 (``runs/r9.rst``
gives its cause). The project's own checks all passed. The excerpts of run
r9 in ``runs/r9/`` stand for this run too.
