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
third try, from the same database, is recorded below.

A side trial of global route with a 0.25 layer adjustment on M2 to M7 (clock
nets on the default rule) still had overflow after 7 extra iterations and was
stopped, so the stage keeps no adjustment.

Not run
-------

The final database, GDS, the views, the sign-off command and the project's
scripts on the routed tile.
