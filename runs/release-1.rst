release-1: first make signoff, stopped at filler placement
==========================================================

``make signoff`` ran on commit 0cad302 with 8 threads. Synthesis, the
floorplan, macros, pins, power grid and global placement were taken from the
build of trial-place-2, whose inputs are unchanged since commit c6c0f21 (the
RTL, constraints and every script of those stages); stitching, detailed
placement and everything after ran anew.

Clock tree stage
----------------

Two changes went into the tree stage before this run. Each macro's clock
gate is moved beside the macro pin that it drives before the tree is built,
and hold repair may use the kit's hold cells (``HB1xp67`` to ``HB4xp67``,
otherwise barred) with a 5 ps margin instead of 10. On trial-route-1, 11,579
of the 13,236 hold buffers sat on scan inputs, where nearly every chain hop
needs delay. The repair's own summary line counts only its last pass
(``Inserted 2049 hold buffers``), so the buffers are counted in the
database.

.. list-table::
   :header-rows: 1

   * - figure, placement parasitics
     - trial-route-1
     - release-1
   * - hold buffers after the tree, counted in the database
     - 13,236
     - 10,005 (9,944 of them hold cells)
   * - hold slack, SS / FF
     - -42.6 / -46.6 ps
     - +4.0 / -8.6 ps
   * - worst macro clock pin slew at SS
     - 86.8 ps (2 of 32 over 60)
     - 53.3 ps
   * - ``clk`` latency spread at SS / FF
     - 116.2 / 62.8 ps
     - 121.3 / 74.1 ps (macros included)
   * - setup WNS at SS
     - -0.2 ps
     - -26.2 ps

Global route
------------

The router held the clock nets to M5 to M7 again, as on trial-route-1, where
it had not converged after 20 minutes. A trial session on the trial-route-1
database showed the cause. With the tree builder's non-default rule (double
spacing) on 848 clock nets, the router kept relaxing that rule net by net in
the lane register files, where every 32-bit word has its own clock gate and
subtree::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_gen_lane\[1\].u_lane.u_rf.g_word\[63\].gclk

With the rule taken off every net before routing, and the trunk nets still
held to M5 to M7, the same database routed without overflow in 5.7 minutes.
The router applies the clock layer range only to clock nets that reach no
register clock pin, which are the trunk nets of the specification's rule.
The stage now restores the default rule on the clock nets. In this run::

    default rule restored on 850 clock nets
    [INFO GRT-0018] Total wirelength: 1527825 um
    [INFO GRT-0303] Global routing runtime = 00:06:50
    Total          8400693       2253978           26.83%             0 /  0 /  0

Setup repair on the routed wires left -57.5 ps on 22 endpoints, all in the
stage-3 adder of lane 1's FMA (``sum_plus_one_3``). The path is 28 cells of
OR5, OA211 and similar gates: the mapper had turned the RTL's seven-level
prefix tree into a chain. Its launch register was clocked 90 ps after its
capture register. Hold repair left one scan input at -32.6 ps
(``gen_lane[1].u_lane.u_rf.g_word[59].value[31]``), which had +8.9 ps on the
placement estimate.

The stage then stopped::

    [ERROR DPL-0050] No fillers found for LVTN.

The filler list offered only RVT cells, and each threshold flavour has its
own implant layer. The list now has the fillers and decaps of all three
flavours; a trial on the tree database placed 172,459 of them and passed
``check_placement``.

Clock gates
-----------

Read on the release-1 tree, the latest register was 10 buffers of pure delay
behind the ungated branch's root, which the builder added to match the gated
branches. A register-file word's gate (``ICGx1``, RVT) drove its subtree's
first buffer with 145 ps of slew and 72 ps of delay at SS. A tree-only trial
from the same placement, with every clock gate on LVT and the single-drive
gates at three, gave at SS a mean latency of 411 ps (was 518) and a spread of
83 ps (was 121). The builder's ``-balance_levels`` option changed nothing in
a second trial. The gate change went into the tree stage for release-2.

Not run
-------

Detailed routing, the final database, GDS, views, the sign-off command and
the project's scripts. The next run, release-2, starts from the same
placement with the new tree stage.
