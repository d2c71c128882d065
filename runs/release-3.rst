release-3: spread fences through global route with a layer adjustment
=====================================================================

A trial of the spread fabric fences (commit e574d8f) through the clock tree
and global route, run from the scratch build of that placement. The tree
stage ran on commit 14d1902 with 4 threads, global route on commit 10875d7
with 8 threads. Detailed route, the final database, GDS, the views and
``make signoff`` did not run in this session: global route took three hours
and the session's time ran out. ``make signoff`` has therefore still not
run on a routed tile.

Detailed route on release-2's guides, repeated
----------------------------------------------

Before this trial the detailed route of release-2 was started again from
release-2's global-route database with 12 threads, with the router's marker
file written after every pass (commit 14d1902). The first pass repeated the
8-thread run exactly, in 55 minutes instead of 77::

    [INFO DRT-0199]   Number of violations = 226601.

The router wrote no marker file after that first pass; with
``-drc_report_iter_step 1`` the first file comes after the second pass. The
run was stopped at 10% of the second pass, so where the violations lie is
still not read.

Release-2's global router had no layer adjustment, and its resource table
showed no reduction on any layer, not even for the macros or the M2 rails:
it counted every track as free. That is the likely reason for a first pass
so dirty on every lower layer, and the change tried here.

Routability probes on the placed tile
-------------------------------------

Global route alone, on the detailed placement with the clock nets left out
(marked special), 10 extra passes, congestion allowed; scratch probes, not
stages of the flow:

.. list-table::
   :header-rows: 1

   * - placement
     - adjustment
     - wire (um)
     - overflow
   * - spread fences, density 0.62
     - 0.25 on M2 to M7
     - 1,480,853
     - 29
   * - spread fences, density 0.62
     - 0.35 on M2, 0.25 above
     - not read
     - 129 (85 on M6, 33 on M4)
   * - spread fences, density 0.50
     - 0.35 on M2, 0.25 above
     - not read
     - 164 (95 on M6, 48 on M4), M2 usage 49% against 40%

Every overflow of the first probe lay in the column of x 190 to 208 um, over
and beside the east inner macros, where the read buses of the east banks
(``prm_rdata``, ``state_rd_data``, ``cmd_rd_data`` and the banks'
``macro_rdata``) cross west; over a macro only M6 runs east to west. The
lower density gave longer wires and more overflow, so the placement keeps
0.62, and the stage took the kit's 0.25 on every layer.

Clock tree stage
----------------

On placement estimates, with the spread fences::

    slack SS  clk       setup -8.8 ps  hold 14.7 ps
    slack FF  clk       setup 266.4 ps  hold 2.8 ps
    latency clk      SS  all         19343 sinks, min  357.4, mean  397.4, max  438.3, spread  80.8 ps
    latency clk      FF  all         19343 sinks, min  218.5, mean  241.6, max  259.9, spread  41.4 ps
    macro clock slew: 32 pins, worst 53.5 ps, 0 over 60 ps
    [INFO RSZ-0032] Inserted 7799 hold buffers.

Setup at SS is 17 ps better than release-2's tree stage (-26.2 ps); the
spread and the macro slew are about the same.

Global route
------------

With the clock nets the router's extra passes took about two minutes each.
A first try with 0.35 on M2 had not cleared the overflow after 11 of 50
passes and was stopped; the stage now bounds the passes at 10 and allows
and reports what is left. With 0.25 on every layer::

    M4              1071738        465596           43.44%             3 /  0 / 1106
    M6               738795        273031           36.96%            10 /  0 / 5680
    Total          6089690       2424675           39.82%            17 /  6 / 6960
    [INFO GRT-0303] Global routing runtime = 00:23:52

After the repairs on those routes (the stage took 2 h 56 min in all)::

    slack SS  clk       setup -116.4 ps  hold -29.9 ps
    slack FF  clk       setup 255.3 ps  hold -56.1 ps
    latency clk      SS  all         19343 sinks, min  390.2, mean  438.8, max  610.1, spread 219.9 ps
    latency clk      FF  all         19343 sinks, min  230.3, mean  271.3, max  422.5, spread 192.2 ps
    macro clock slew: 32 pins, worst 54.2 ps, 0 over 60 ps
    hold pins given a delay cell: 2 (gen_prm_bank[0].u_prm_bank.rdata[126]$_DFF_P_/SI, gen_prm_bank[0].u_prm_bank.rdata[79]$_DFF_P_/SI)

Every figure is worse than release-2's global route (0 overflow, -59.6 ps,
-19.1 ps, spread 135.6 ps). Most of the overflow is on M6, which already
gives one track in four to chip routing and carries the clock trunks and the
fabric bits' tracks: the adjustment takes another quarter of what is left.
The latest register clock pins (up to 649 ps at SS, in
``gen_prm_bank[0]``, the west outer bank) sit behind leaf nets that the
router detoured. These causes are read from the report and the figures; no
run has tested them yet.

What this run decided
---------------------

- Lowering the placement density does not relieve routing on this tile.
- A uniform adjustment over-derates M6 and M7, whose reserved tracks are
  already out of the grid; the next trial takes the adjustment off M6 and
  M7 and keeps it on M2 to M5.
- The hot spot at x 190 to 208 um is the east read buses crossing the inner
  macros; the floorplan's bank order or pin side is the fix to weigh, not
  the router's settings.

Not run
-------

Detailed route of this database, the final database, GDS, the views, the
sign-off command and the project's scripts on a routed tile.
