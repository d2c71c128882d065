field-2: bank columns with an open middle, on the frozen RTL
============================================================

The star floorplan of release-5 (one band of banks across the middle, the
front end in its centre, the parameter banks at both ends) left 1,884
overflows after global route, 1,865 of them on M6 at x 190 to 210 um, where
the east banks' read buses crossed the east state column. This run tried the
bank field in columns on both sides of the front end, each column a south and
a north bank with its pins towards the front end, on the frozen RTL (commit
739b95e with ``synth -nofsm``, 83,232 cells at synthesis). Stages were run
one by one on 8 threads (6 for global route) from synthesis to detailed
route, with the flow scripts of this revision apart from the column gap,
which was 6 um.

A first arrangement (field-1) stacked all four state banks of a side in one
column beside the front end. Its cut budget before placement gave 99.1% of
the free west-east tracks at that column, since a 134 um stack leaves almost
only M6 to cross it, and it was not placed.

Cut budget
----------

``flow/cut_budget.tcl``, worst cut of each floorplan:

.. list-table::
   :header-rows: 1

   * - floorplan
     - before placement
     - placed
   * - star band (release-5)
     - 70.2% (x = 203 um)
     - 81.3% (x = 203 um)
   * - state stack beside the front end (field-1)
     - 99.1% (x = 194.6 um)
     - not placed
   * - columns with an open middle (field-2)
     - 72.6% (x = 126.2 um)
     - 65.4% (x = 241.9 um)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-5
     - field-2
   * - global route overflow after the tree
     - 1,884 (after 10 extra passes, with ``-allow_congestion``)
     - 0
   * - global routing time, first route
     - 11 min 32 s
     - 3 min 13 s
   * - wire length after global route
     - 1,573,216 um
     - 1,530,023 um
   * - ``clk`` spread at SS after the tree (placement estimates)
     - 80.8 ps
     - 74.9 ps
   * - ``clk`` spread at SS and FF on global-route parasitics
     - 340.4 ps, not read
     - 78.5 ps, 57.9 ps
   * - setup WNS at SS on global-route parasitics
     - -22.6 ps
     - -6.8 ps (TNS -17.9 ps)
   * - hold WNS at SS and FF on global-route parasitics
     - -238.7 ps, -268.9 ps
     - -9.3 ps, -12.4 ps
   * - cells after global route
     - 96,859
     - 97,122
   * - global-route stage time
     - 48 min (12 threads)
     - 13 min (6 threads)

A trial global route of the detailed placement before the tree
(``flow/route_trial.tcl``) reached zero overflow on both floorplans, after one
extra pass here and eleven on release-5's placement (9 min 14 s), so the
overflow of release-5 came with the tree and the repairs around the east
state column. The clock spread of release-5 followed the congestion: its
leaf nets detoured around the overflow column.

The field still fails its own budget before placement (72.6% at the west
state column against half), since every bank's read data runs to the front
end in full. That led to the read lanes and run lanes-1. The gaps of 6 um
also let the power-grid generator put straps of its own between the banks,
on reserved M7 tracks (39 shapes, ``scripts/check_floorplan.tcl``), so the
gap is now 7.5 um.

Detailed route
--------------

The router's full schedule was started on 8 threads and stopped after its
first pass, once run lanes-1 had replaced this netlist. The first pass took
47 minutes at a peak of 40.9 GB and left 61,285 violations, against 91,472
after the first pass of release-5 (38 minutes on 12 threads). No marker file
was written for the pass, so where they lie was not read.
