lanes-2: facing bank pairs, judged at global route
==================================================

On run lanes-1 global route needed nine extra passes, ``clk`` spread
100.0 ps at SS on global-route parasitics, and 40 clock pins were over 60 ps
of slew, 29 of them at the read registers of parameter banks 1 and 3. Tracing
one of them in the tree stage's database showed why: the read registers of
parameter bank 1 stood on both sides of the column of parameter bank 0
(x = 59.7 to 84.4 um), since the side's parameter lanes gather the words of
both banks, and their gated clock net ran from the gate at x = 63.6 um over
that column to its buffers at x = 84 um. The estimated congestion map of
lanes-1 was also hottest in the 60 um front end.

This run turned the state pair and the parameter pair of each side to face
each other across one 12 um gap, which takes both banks' read registers and
the group's lanes, and widened the front end to 70 um. It ran with ``make``
and 6 threads from lanes-1's synthesis and floorplan stages (same netlist,
82,265 cells) through global route, in a separate checkout of commit ca7d7f6
with those two changes, which commit 38e5752 holds.

.. list-table::
   :header-rows: 1

   * - figure
     - lanes-1
     - lanes-2
   * - worst cut before placement
     - 41.9%
     - 41.2%
   * - worst cut of the global placement
     - 72.3% (x = 126.2 um)
     - 62.2% (x = 100.8 um)
   * - ``clk`` spread at SS and FF after the tree
     - 50.6 ps, 40.8 ps
     - 51.7 ps, 40.7 ps
   * - the same on clock-only global routes
     - 54.3 ps, 46.4 ps
     - 57.8 ps, 45.3 ps
   * - setup at SS, hold at SS and FF after the tree
     - -0.4 ps, +12.9 ps, +1.7 ps
     - -24.4 ps, +10.5 ps, +0.1 ps
   * - global route: extra passes to no overflow, time
     - 9, 6 min 42 s
     - 2, 1 min 53 s
   * - wire length after global route
     - 1,514,973 um
     - 1,499,656 um
   * - ``clk`` spread at SS and FF on global-route parasitics
     - 100.0 ps, 72.2 ps
     - 61.4 ps, 46.1 ps
   * - clock pins over 60 ps on global-route parasitics
     - 40, worst 106.1 ps
     - 32, worst 66.3 ps

Of the 32 clock pins over 60 ps, 12 are in the pressure egress and 20 in the
first words of lane 0's register file. Without hold repair on global-route
parasitics the stage ended at -39.6 ps of setup at SS (TNS -348.7 ps), hold
+1.2 ps at SS and -9.0 ps at FF, with 39 scan inputs given a delay cell of
their own. The setup misses were not read.

Detailed route
--------------

The router's full schedule was started on this stage's database on 8
threads, by the stage script itself rather than by make: the global-route
stage's key holds the hold-repair bound as it stood when make started (0.8),
while the stage ran with 0, as commit 38e5752 has it, so make would have
routed globally again.


.. list-table:: Detailed route, violations after each pass (router's count)
   :header-rows: 1

   * - pass
     - violations
     - time
     - peak memory
   * - 0
     - 59,591
     - 28 min
     - 20.3 GB

The first pass left, by type, 24,755 end-of-line keep-out markers (18,729 on
M2), 11,878 rechecks, 10,106 shorts (5,204 on M2), 6,273 metal-spacing and
5,158 end-of-line violations, and 1,421 cut-spacing ones on V3 to V6. The
first pass of release-5 on the star floorplan left 91,472 in 38 minutes at
41.2 GB on twelve threads. No marker file was written per pass, so where the
violations lie was not read.
