Runs
====

One row for each run of the flow on the full design, newest last. Times are
in picoseconds at SS 0.63 V 100 C with 5% OCV; WNS and TNS are setup, hold
is the worst hold slack. Overflow is the global router's total, DRC the
router's violation count and area the placed standard-cell area. Each row
that decided something has its own record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - trial-place-1
     - detailed placement
     - -294.6
     - -89,291
     - +12.3 (ideal clocks)
     - 0 (global route)
     - not run
     - 14,752
   * - trial-place-2
     - detailed placement
     - -0.7
     - -0.7
     - +12.1 (ideal clocks)
     - 0 (global route)
     - not run
     - 14,703
   * - scan-stitch-1
     - scan stitching and shift simulation
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - route-1
     - clock trees; global route stopped with overflow
     - -215.2 (after the tree)
     - -54,800
     - +7.2 (FF, placement parasitics)
     - not reached
     - not run
     - not read
   * - trial-route-1
     - clock trees on the stitched design; global route stopped with overflow
     - -0.2 (after the tree)
     - not read
     - -46.6 (FF, placement parasitics)
     - not reached (0 with clock nets on M2 to M7)
     - not run
     - not read
   * - release-1
     - global route and its repairs; stopped at filler placement
     - -57.5 (global-route parasitics)
     - -643.7
     - -32.6 (one scan input)
     - 0
     - not run
     - not read
   * - release-2
     - global route and its repairs; detailed route stopped after its first pass
     - -59.6 (global-route parasitics)
     - -450.7
     - -19.1 (FF, three scan inputs)
     - 0
     - 226,601 after the first pass
     - 16,385 (56.3% with the macros)
   * - release-3
     - global route with the kit's 0.25 adjustment on the spread fences
     - -116.4 (global-route parasitics)
     - -936.9
     - -56.1 (FF)
     - 6,960 (10 extra passes, allowed)
     - not run (226,601 again on release-2's guides)
     - not read
   * - release-4
     - detailed route on release-2's guides, three passes; machine shut down in the third
     - not timed
     - not timed
     - not timed
     - 0 (release-2's guides)
     - 226,601 after the first pass, 171,809 after the second
     - not read
   * - release-5
     - ``make signoff`` on the routed tile: SIGNOFF FAIL, 11 checks failed
     - -410.9 (routed, lockup paths; -97.1 on clk paths)
     - -8,066
     - -249.3 (FF, routed)
     - 1,884 (10 extra passes, allowed)
     - 91,472 after one pass
     - not read
   * - field-2
     - bank columns on the frozen RTL; detailed route stopped after its first pass
     - -6.8 (global-route parasitics)
     - -17.9
     - -12.4 (FF, global-route parasitics)
     - 0 (no extra pass needed after the tree)
     - 61,285 after the first pass
     - not read
   * - lanes-1
     - read lanes, every bank facing the front end; global route, detailed route stopped in its first pass
     - -30.2 (global-route parasitics)
     - -480.6
     - -22.0 (FF, global-route parasitics, no hold repair at global route)
     - 0 (nine extra passes)
     - see the record
     - not read
   * - lanes-2
     - read lanes, facing bank pairs; global route, detailed route started
     - -39.6 (global-route parasitics)
     - -348.7
     - -9.0 (FF, global-route parasitics, no hold repair at global route)
     - 0 (two extra passes)
     - 59,591 after the first pass
     - not read
   * - lanes-3
     - the lanes-2 design from a clean build; detailed route to the end of the schedule, sign-off
     - -75.9 (routed, extracted)
     - -665.0
     - -15.0 (FF, routed)
     - 0 (two extra passes)
     - 0 after ten passes
     - not read
   * - eco-1
     - the ECO stage on the routed database of lanes-3; repair ran, the route stopped at DRT-1231
     - -16.0 (estimates for the changed nets)
     - not read
     - +4.4 (FF, estimates for the changed nets)
     - 0 (incremental, 3,309 nets)
     - not ended
     - not read
   * - lanes-4
     - tie fan-out, scan-input hold budget, clock-driver sizing, dc2 -l and the RTL register fixes; detailed route to the end of the schedule, one ECO round, sign-off (FAIL: setup, slew, clock slew, die area; skew at SS)
     - -5.3 (sign-off; -17.6 routed before the ECO)
     - -5.3
     - +1.6 (FF, sign-off)
     - 0 (six extra passes)
     - 0 after 20 passes; ECO route passed sign-off ``routing``, ``drc`` and ``lvs``
     - 16,423 (sign-off cell area)
   * - lanes-5
     - the lanes-4 netlist in the frozen netlist's core, ECO in two rounds with clock trim and slew-driver resize; detailed route to the end of the schedule and both ECO rounds (cells new 2,208 and 778), each round's route taking back 30 to 40 ps that its repair gained; sign-off: SIGNOFF FAIL on slack, clocks and electrical (die and core skew met), misses following the second round's clock edits
     - -37.8 (sign-off; -52.3 routed before the first ECO round)
     - -229 (sign-off, 13 endpoints)
     - -34.3 (FF, sign-off; -60.6 at ``scan_out[5]`` in shift mode)
     - 0 (ten extra passes)
     - 0 after 11 passes; both ECO routes clean (8 and 10 passes)
     - 16,572 (final database, sign-off)
   * - lanes-6
     - lanes-5's detailed route with three new ECO rounds (cells new 2,210, 190 and 8), only the first editing the clock and each route keeping the wires of the clock nets that it does not route again; sign-off: SIGNOFF FAIL on slack (one setup endpoint), clocks and electrical, hold met in both modes; core skew 84.0 ps at SS
     - -1.9 (sign-off; -52.3 routed before the first ECO round)
     - -1.9 (sign-off, 1 endpoint)
     - +4.6 (FF, sign-off)
     - 0 (lanes-5's global route)
     - 0 after lanes-5's 11 passes; the three ECO routes clean (8, 5 and 4 passes)
     - 16,526 (final database, sign-off)
   * - lanes-7
     - lanes-5's global route; detailed route on the lifted and widened trunk guides, the first ECO round with the slew split and the clock nets' wires kept (2,111 new cells; route clean in its sixth attempt after five stops at DRT-1231); ended by the session's stop in the second round
     - -20.9 (first round's extraction; -51.7 routed before the ECO)
     - not read
     - -5.8 (FF, first round's extraction)
     - 0 (lanes-5's global route)
     - 0 after 10 passes; first ECO route clean after 10 passes
     - not read
   * - lanes-8
     - the present RTL (host port of df9c56e) from synthesis with the flow of lanes-7; detailed route, three ECO rounds (cells new 1,878, 216 and 0; the first route clean in its second attempt after one stop at DRT-1231), sign-off: SIGNOFF FAIL on two pending rows that nothing failed under (removed) and clocks open on TT clock slew; core skew 80.3 ps at SS
     - +12.0 (sign-off; -15.5 routed before the first ECO round)
     - 0
     - +2.2 (FF, sign-off)
     - 0 (four extra passes)
     - 0 after 8 passes; the three ECO routes clean (8, 6 and 6 passes)
     - 16,614 (final database, sign-off)
