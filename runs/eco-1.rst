eco-1: the ECO stage on the routed database of lanes-3
======================================================

The ECO stage was off in lanes-3, because the global router in its session
restored its routes from the global-route stage's guides, which miss the
pins of new cells, and repair then stopped at RSZ-0074. These trials ran the
reworked stage (``flow/eco.tcl`` of commits c0d17f6 and e214358) on the
routed database and extraction of lanes-3, in a build folder of their own
and on 4 to 6 threads. The database holds the lanes-3 netlist, not the
synthesis and flow changes of lanes-4, whose own ECO is in its record.

Repair
------

The session no longer routes globally before repair. Every net keeps the
parasitics that the kit's extraction gave it (read per corner), and a net
that repair changes is estimated from placement. The global router starts
its incremental mode before repair and routes only the changed nets after
legalization. Slew, setup and hold repair then ran to their ends:

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - repaired
   * - setup at SS
     - -75.9 ps
     - -16.0 ps
   * - hold at SS
     - -60.3 ps
     - +13.8 ps
   * - hold at FF
     - -43.1 ps
     - +4.4 ps
   * - pins over the slew limit
     - 115
     - 61

Hold reads worse than in the lanes-3 record because the scan inputs now
have shift mode's hold budget in the flow's sessions (``scan_in[5]`` at
-60.3 ps at SS). Repair added 1,595 cells (8 slew buffers, 26 setup
buffers, 134 scan-input delay cells and 1,237 hold buffers among them) and
resized 38, nine clock drivers among them; legalization with the unchanged
cells locked moved no other cell. The slew misses left are the constant
net that one tie cell drives to 272 loads, which repair does not split;
lanes-4 splits it after placement. The incremental global route of the
3,309 changed nets reported no congestion. The repaired figures are read on
placement estimates for the changed nets, not on extracted wires.

Route
-----

The detailed router keeps the wires of every unchanged net. Its first try
stopped at 50% of its first pass with

.. code-block:: text

   [ERROR DRT-1231] Pin gen_lane\[0\].u_lane.u_rf.g_word\[58\].value\[24\]$_DFF_P_/SE does not have access point

a register-file flop's scan enable on an unchanged net, beside a new hold
buffer in the row below. With that net's wires removed, the second try
stopped the same way at 60% of its first pass on
``gen_lane[2].u_lane.u_rf.g_word[58].value[2]``'s scan enable. The stage now
routes up to ``eco_route_attempts`` times, each time after removing the
wires of the nets whose pins the router named.

Routing the neighbours of every changed cell again as well (signal nets of
cells within 1 um, in the row and the rows beside it) took 10,964 cells and
19,438 nets, and the router's first pass had 51,567 violations at 80%, as
many as a route from scratch. That trial was stopped and the neighbour
distance is off (``eco_neighbour_um`` -1).

A third trial, with the retries and without the neighbours, reached the
route on 4 threads and was stopped there, at 18.6 GB, to leave memory for
the detailed route of lanes-4. The retries have therefore not yet been
seen to end a route on this database.
