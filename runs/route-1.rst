route-1: first clock trees and global route of the full tile
=============================================================

The placed database of trial-place-1 (``NUM_LANES`` = 3, 82,856 instances,
no scan chains yet) was taken through ``make cts`` and ``make route`` with ``THREADS=6``
into a separate build folder. The tile reached the clock trees with timing
repair. Global routing was started twice and stopped both times with
overflow left. Detailed routing, the final database, GDS and the hand-off
views were therefore not run on this database (see the last section).

Clock trees
-----------

The builder puts the 431 clock gates of ``clk`` on a tree of their own (its
"macro" tree) and the 3,615 registers that hang on no gate on another, and
balances the two by the gates' insertion delays. Below each gate it builds a
small tree of its own. ::

    [INFO CTS-0011]  Clock net "net74" for macros has 431 sinks.
    [INFO CTS-0011]  Clock net "net74_regs" for registers has 3615 sinks.
    [INFO CTS-0037] Total number of delay buffers: 143

We measured each sink's latency as the mean of its early and late arrival
at each corner, with placement parasitics and M5 clock wires. Four things
decided the stage script:

- The BUFx2 that placement puts on every port drove the ``clk`` root buffer
  with a 125 ps slew and cost 140 ps of latency. The three clock port
  buffers are now BUFx16f, which took 46 ps off the mean latency.
- The builder's default clusters of four gates over up to 168 um spread the
  ``clk`` registers over 95 ps at SS. Clusters of four gates within 20 um
  gave 70 ps. Eight within 40 um gave 82 ps. Two within 10 um gave 64 ps
  but clocked one bank 44 ps after the latest register. ``-balance_levels``
  and a mixed BUFx4/x8/x12 list changed nothing.
- Taking the macro clock pins off their nets during the tree and putting
  them back afterwards made things worse here, because every macro clock
  pin hangs on its own ICGx5 in the wrapper. The gates then had no load
  while the tree was built, and the macro pins came out at 330 to 877 ps
  against 423 to 492 ps for the registers. With the pins left on their
  nets they came out at 440 to 493 ps. The stage keeps them connected.
- The ICGx5 of RVT drove the 25 fF macro clock pins with 63 to 68 ps of
  slew at SS. The stage swaps these 32 gates to the LVT ICGx5, which gave at
  most 56 ps.

The ``ctl_clk`` tree (96 registers) came out 260 ps earlier than the ``clk``
tree at SS, since each tree is balanced alone. The host crossings, which the
SDC times as one synchronous system, then missed hold by up to 204 ps, and
hold repair had inserted 2,465 buffers without fixing the worst endpoint
(``u_host_port.u_req_sync.stage``) when it was stopped. The stage now puts a
chain of BUFx12 at the root of the control tree. ::

    ctl_clk delay: 11 buffers of 22.8 ps, 15.9 ps before clk at SS, was 260.6 ps

After the tree, the SDC is read again with ``::clock_tree_built`` set, so
that the port budgets count from the tree's mean arrival, and setup and
hold are repaired with both corners loaded.

.. list-table:: Latency after repair (placement parasitics)
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - min (ps)
     - mean (ps)
     - max (ps)
     - spread (ps)
   * - ``clk`` registers
     - SS
     - 18,332
     - 422.0
     - 453.6
     - 489.2
     - 67.2
   * - ``clk`` macros
     - SS
     - 20
     - 438.3
     - 470.0
     - 508.2
     - 69.9
   * - ``clk`` all
     - SS
     - 18,352
     - 422.0
     - 453.6
     - 508.2
     - 86.2
   * - ``clk`` all
     - FF
     - 18,352
     - 242.3
     - 267.1
     - 306.0
     - 63.7
   * - ``ctl_clk``
     - SS
     - 96
     - 435.1
     - 436.6
     - 438.1
     - 3.0
   * - ``fab_clk``
     - SS
     - 512
     - 241.3
     - 243.3
     - 245.8
     - 4.4

The macros count once each, by the read clock. Their mean arrives 16 ps
after the registers' at SS, and one bank at 508 ps sets the spread of 86 ps
against the specification's 80 ps. The macro clock slew check passed::

    macro clock slew: 32 pins, worst 56.0 ps, 0 over 60 ps

Timing after the tree
---------------------

Setup repair was first run unbounded. It took the worst slack from -313 to
-244 ps within 100 iterations and then gained about 5 ns of TNS for every
100 more, so the stage stops it after 300 iterations. The misses are the
FMA stages of trial-place-1, which belong to the RTL. Hold repair found 1,083
endpoints and inserted 2,489 hold buffers. ::

    [INFO RSZ-0046] Found 1083 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2489 hold buffers.

.. list-table:: Worst slack after the clock tree stage (placement parasitics)
   :header-rows: 1

   * - clock
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - ``clk``
     - -215.2
     - +32.1
     - +7.2
   * - ``ctl_clk``
     - +558.4
     - +40.8
     - +10.7
   * - ``fab_clk``
     - +187.6
     - +24.7
     - +13.7

The setup TNS at SS is -54.8 ns. Detailed placement after repair held
90,045 instances with no failure and a largest move of 19 um. The stage
took about 14 minutes on 6 threads.

Global route
------------

Signals were routed on M2 to M7 and the clock trunks on M5 to M7, with the
reserved M6 and M7 tracks out of the track grid. The router found 3,415
clock nets. ::

    [INFO GRT-0019] Found 3415 clock nets.
    [INFO GRT-0101] Running extra iterations to remove overflow.

With the stock layer adjustment of 0.25 on M2 to M7 the router was still
removing overflow at its 33rd of 50 extra iterations after 35 minutes, and
it was stopped. Without adjustment it was at its 30th after 31 minutes and
was stopped as well. The placement of trial-place-1, routed without a tree
and without a layer range for clocks, had needed 14 extra iterations. The
stage script now sets no adjustment.

Two differences remain to be separated. The tree and repair added about
7,200 instances (2,489 hold buffers among them), and every trunk net is held
to M5 to M7, where M6 is also the only west-east layer over the SRAM band.
Whether the router also holds the leaf nets to M5 to M7 was not seen,
since no guides were written. The next run should route once with
``-allow_congestion`` to get the congestion report and the per-layer table,
and classify the clock nets' guides by layer.

Checks seen to fail
-------------------

- The macro clock slew check stops the stage. On the tree stage's database
  with one bank's macro clock gate swapped to ICGx1 it reported
  ``macro clock pin gen_prm_bank[0].u_prm_bank.u_macro/clk slew 294.8 ps``
  and stopped with an error.
- The GDS stream stops on any cell without layout other than the three
  macros. Streamed without the SLVT cell GDS it listed each SLVT cell and
  wrote no GDS.

What was not checked
--------------------

- Global route did not finish, so there is no overflow figure, no DRC count
  after detailed routing and no timing on routed parasitics.
- ``flow/route_detail.tcl``, ``flow/finish.tcl``, ``flow/views.tcl`` and
  ``flow/view_liberty.tcl`` have not run on a routed database. On the tree
  stage's database, taken as routed in a scratch folder, the final
  database, DEF and GDS were written (156 cells, the three macros as empty
  cells), as were the LEF abstract, the netlist, the SDC without
  ``set_driving_cell`` and an FF Liberty on placement parasitics. Extraction
  found no wires there, and the session stopped at the missing SPEF as it
  should.
- The conformance of the clock trunks, padding and reserved tracks was not
  checked, and neither was clock skew on extracted parasitics.
- The ``clk`` spread of 86.2 ps at SS misses the specification's 80 ps by one
  bank's macro clock pin. The registers alone spread 67.2 ps.
- Setup repair swapped 1,239 cells to a faster threshold, and the SLVT share
  after the tree was not counted.
- The FF Liberty of the kit's RVT simple cells differs from the SS view in
  the arcs of HAxp5, XNOR2 and XOR2 (28 STA-1111 warnings). Both FF files of
  the kit behave the same, and the first is read.
