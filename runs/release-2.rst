release-2: clock gates on LVT, global route clean, detailed route not finished
===============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from the placement of release-1,
whose stages are unchanged: synthesis to global placement from the build of
trial-place-2, stitching and detailed placement from release-1. The tree
stage ran on commit d198125 with 6 threads, global route on commit 9cc0f72
and detailed route on commit eb3c2dc, each with 8 threads.

Clock tree stage
----------------

Every clock gate now takes its LVT cell, and the single-drive gates the
three-drive one, before the tree is built. On placement estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - release-2
   * - ``clk`` latency at SS, mean
     - 518.1 ps
     - 415.7 ps
   * - ``clk`` spread at SS / FF
     - 121.3 / 74.1 ps
     - 79.5 / 42.1 ps
   * - macro clock pins' spread at SS
     - 76.4 ps
     - 45.3 ps
   * - worst macro clock pin slew at SS
     - 53.3 ps
     - 53.3 ps
   * - hold cells after the tree
     - 10,005
     - 7,708
   * - hold slack SS / FF
     - +4.0 / -8.6 ps
     - +11.3 / +2.2 ps
   * - setup WNS at SS
     - -26.2 ps
     - -26.2 ps

Global route
------------

The first try of the stage stopped at the filler list, as in release-1, and
was run again with the fillers of every flavour::

    default rule restored on 850 clock nets
    [INFO GRT-0303] Global routing runtime = 00:08:46
    Total          8400695       2243909           26.71%             0 /  0 /  0
    [INFO DPL-0001] Placed 172318 filler instances.

On global-route parasitics after the repairs::

    slack SS  clk       setup -59.6 ps  hold -4.1 ps
    slack FF  clk       setup 243.7 ps  hold -19.1 ps
    latency clk      SS  all         19343 sinks, min  384.3, mean  440.7, max  520.0, spread 135.6 ps
    latency clk      FF  all         19343 sinks, min  232.4, mean  269.4, max  330.4, spread  98.0 ps
    macro clock slew: 32 pins, worst 54.1 ps, 0 over 60 ps

The setup miss is the FMA adder path of release-1 (18 endpoints in lane 1's
``sum_plus_one_3`` and ``sum_3``), whose data part is unchanged and whose
launch register is still clocked about 78 ps after its capture register.
The hold misses are three scan inputs (``gen_lane[1].u_lane.u_rf.g_word[48].value[31]``
at -19.1 ps is the worst), each driven by a flop output that also feeds the
register file's read logic. Hold repair inserted no cell there, and the
report gave ``RSZ-0064``. Such a pin can take a delay cell of its own with
``insert_buffer -load_pins`` in an ECO. The spread grew from 79.5 to 135.6 ps
between the placement estimate and the routed guides. That was not analysed
further in this run.

The conformance report on this database (as a tree-stage database, since its
signal wires are only guides) passed every item that it could judge:
98,936 cells, 56.3% utilization, SLVT 6.1%, every one of 40,508 cells with
five or more signal pins padded, no supply or pin shape on a reserved track,
1,128 trunk nets and 2,329 leaf nets. The database holds 9,677 hold cells.

A side trial of global route with a 0.25 layer adjustment on M2 to M7 (clock
nets on the default rule) still had overflow after 7 extra iterations and was
stopped, so the stage keeps no adjustment.

Detailed route
--------------

The first try stopped at once::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now sets its layers with ``set_routing_layers``. The second try
read the guides and began the first pass, which after 19 minutes stood at::

    Completing 30% with 59757 violations.
    elapsed time = 00:19:12, memory = 29206.65 (MB).

The first 20% of the pass had no violation. The run was stopped there, since
its memory had grown by about 2 GB a minute towards the machine's 47 GB. The
third try, from the same database, repeated the second exactly and went on::

    Completing 30% with 59757 violations.
    elapsed time = 00:16:27, memory = 29056.67 (MB).
    Completing 60% with 115948 violations.
    elapsed time = 00:38:39, memory = 32944.08 (MB).
    Completing 80% with 166201 violations.
    elapsed time = 00:54:12, memory = 38503.01 (MB).
    [INFO DRT-0199]   Number of violations = 226601.
    [INFO DRT-0267] cpu time = 09:53:57, elapsed time = 01:17:06, memory = 38860.74 (MB), peak = 40529.14 (MB)

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   9523      0   6528      0   3433      0   1017      0    266      0     44
    Metal Spacing       72      0   5697      0  10397      0   3540      0   1391      0   1030      0     44
    Short                0      1  28884   2827  18366    510  12415    530   3452    115   1812     52    104
    eolKeepOut           0      0  40689      0  21100      0  21749      0   5916      0   1635      0    144

The run was stopped at the start of the second pass. With more than 200,000
violations after the first, the router would not have converged within the
session, and its memory had reached 40.5 GB.

The count rose in steps and stood still between them (none in the first
20%, 59,757 from 30% to 50%, then 115,948 and 166,201), so the violations lie
in a few places, not across the tile. Most are shorts and end-of-line
spacing on M2 to M4, as where more nets must reach pins than the tracks
allow. The router wrote no marker file for the first pass
(``-drc_report_iter_step 10``), so the places were not read. One place is
known to be far too dense for its nets: each fabric stage's 256 registers
were packed into 15.6 by 6.8 um in the middle of the band, with the 512 nets
of the stage arriving from pins spread over 66 um of height. The global
router sees only the capacity of its cells, so it reported no overflow
there. Whether the fences are the steps at 30% and 60% depends on the order
in which the router visits its regions, which was not checked.

Fabric fences
-------------

The first fix spreads each stage's registers to match the pins. Each bit
keeps one M6 track across the tile, computed once for the pins and the
registers, and each register stands at the channel's west edge in the row
nearest its track, with a free site on each side. The fence becomes a column of 3.0 by
65.6 um::

    u_fab_stage1: 256 registers fenced at x 96.96 to 99.95 um, y 48.33 to 113.94 um
    u_fab_stage2: 256 registers fenced at x 208.20 to 211.19 um, y 48.33 to 113.94 um

With the new fences the flow through global placement passed the floorplan
check (every register in its fence) and the early sign-off run, in a scratch
build from the same synthesis. It has not been routed.

The layout picture of that placement (``runs/layout_placed.png``) shows
the logic drawn into the middle two thirds of the core at the placer's
target density of 0.62, with the rows beside the outer parameter banks
nearly empty. The standard cells fill about 40% of the free area, so the
middle runs much denser than the tile's utilization says. That is a second
candidate for the router's hot spots.

Next
----

- Route the spread fences, with the router's marker file written after its
  first pass (``-drc_report_iter_step 1``), and read where the violations
  lie before changing the placement density or the global router's layer
  adjustment.
- Hold the three scan inputs by a delay cell of their own in an ECO stage.
- Model the leaf clock nets' wires as routed (M2 to M4) in the tree stage,
  since the spread grew from 79.5 to 135.6 ps between the estimate and the
  routed guides.
- The FMA adder path: its data part exceeds the period once the launch
  register is late.

Not run
-------

The final database, GDS, the views, the sign-off command and the project's
scripts on the routed tile.
