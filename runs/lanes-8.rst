lanes-8: the present RTL laid out from synthesis
================================================

Run lanes-8 lays out the RTL of commit df9c56e, whose host port holds
compliance accesses off while the front end works on a channel, from
synthesis on with the flow of lanes-7 (commits 888bd0c and 0f5e7d7):
trunk guides lifted and widened, the ECO's slew split, 10 ps setup
margin, incremental global route on infinite capacity and clock wires
kept across it. It runs in a clone of the repository at eight threads
(``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --record"``), started at
12:53 on 2026-12-27.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
     - lanes-5 (RTL before df9c56e)
   * - synthesis
     - 12:55
     - 82,824 cells
     - 82,875 (lanes-4's netlist)
   * - floorplan
     - 12:58
     - 52.1% in the fixed core of 316.44 by 158.22 um
     - the same
   * - global placement, stitching, detailed placement
     - 13:19
     - 84,584 cells after the placement's repair
     -
   * - clock trees
     - 13:33
     - 94 trim buffers (spread 97.6 to 52.6 ps at SS), 7,891 hold
       buffers, 51 clock drivers resized; clock routes 52.7 ps spread at
       SS, 74 pins over 60 ps of slew (worst 98.5 ps)
     - 48 trim buffers, 4,048 hold buffers, 40 drivers resized, 60.7 ps
   * - global route
     - 13:42
     - 0 overflow after four extra passes; clk spread 65.6 ps at SS and
       41.7 ps at FF; setup +15.3 ps at SS, hold -6.6 ps at FF; 10 clock
       pins over 60 ps (worst 64.0 ps)
     - 0 after ten extra passes; 71.1 ps; +15.7 ps; -9.2 ps

The cut budget (``make cuts``) reads 42.8% at the worst cut of this
floorplan, and 66.5% on the four-thread global placement of ``make
ci-flow``, against 41.2% and 62.2% on lanes-2.

Detailed route
--------------

The detailed route started at 13:42.
