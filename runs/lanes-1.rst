lanes-1: read lanes on the bank columns
=======================================

``make route`` with 8 threads from an empty build folder, on the RTL with
the read lanes (82,265 cells at synthesis) and the bank columns of run
field-2 with 7.5 um gaps. The tree stage ran twice, as its script changed
under the keyed stages; the figures below are from the tree of commit
bdbe29e, built against the trunk layers' RC and trimmed to 50 ps at SS.
Global route ran without ``-allow_congestion``.

Floorplan and placement
-----------------------

``make cuts``: the worst cut of the floorplan takes 41.9% of its free
west-east tracks (1,522 nets at the east inner state column), against 72.6%
for the same columns with every bank's read data in full. Once placed, the
worst cut takes 72.3% (2,627 nets at the west inner state column), since the
placer spreads cells of the front end and the lanes over the open middle of
the columns. Placement filled the core at a density of 0.50, the lanes out to
both ends.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - release-5
     - lanes-1
   * - ``clk`` spread at SS and FF after the tree
     - 80.8 ps, 41.4 ps
     - 50.6 ps, 40.8 ps
   * - the same on clock-only global routes
     - 81.8 ps, 41.7 ps (read later on its tree)
     - 54.3 ps, 46.4 ps
   * - worst clock pin slew on clock-only routes
     - 59.4 ps
     - 54.1 ps
   * - trim and hold buffers of the tree stage
     - none, 7,799
     - 17, 5,297
   * - setup at SS, hold at SS and FF after the tree
     - -8.8 ps, +14.7 ps, +2.8 ps
     - -0.4 ps, +12.9 ps, +1.7 ps
   * - cells after the tree stage
     - 96,279
     - 96,216

Global route
------------

Global route ended with no overflow on any layer after nine of its ten extra
passes (6 min 42 s, 1,514,973 um of wire). With the signals routed the
``clk`` tree spread 100.0 ps at SS and 72.2 ps at FF, and 40 clock pins were
over 60 ps of slew, worst 106.1 ps, 29 of them at the read registers of the
outer parameter banks 1 and 3 and 9 in the command ingress. The estimated
congestion map of the placement is hottest in the front end, at the
conductance unit in the middle of the core and north of it.

Hold repair on global-route parasitics found 2,012 endpoints and took TNS
from -4.1 ns (worst -34.6 ps) to one scan input of lane 0's register file at
-3.0 ps with about 620 buffers. It then added about one buffer an iteration
at that input without a change in slack, past 1,400 buffers, and neither
its iteration bound (500) nor a buffer bound (0.8 per hundred cells) stopped
it. Both runs of the stage were stopped there, and hold repair on
global-route parasitics is off again (``route_hold_buffer_percent`` 0). Setup
repair left 220 endpoints of the lanes' and the store's paths unrepaired
(RSZ-0062).

With hold repair off, the stage ended at -30.2 ps of setup at SS (TNS
-480.6 ps), hold -0.5 ps at SS and -22.0 ps at FF, and 156 scan inputs with a
delay cell of their own. ``clk`` spread 100.6 ps at SS and 73.9 ps at FF on
the final global routes.

Detailed route
--------------

The router's full schedule started on 8 threads and was stopped halfway
through its first pass (14,888 violations at 50%), once run lanes-2 had
shown the better arrangement, so that lanes-2 could take the machine.
