lanes-6: ECO rounds that leave the routed clock alone
=====================================================

Run lanes-6 takes lanes-5's build folder through its detailed route (same
keys from synthesis to ``11_route_detail``, copied) and runs the ECO again
with the flow of commits 37c8dff and 0ab4ddb, for the misses of the
lanes-5 sign-off:

* only the first round (``12_eco``) trims the clock and resizes clock
  drivers; the second and third rounds repair the data paths against the
  clock as routed (``eco_clock_rounds``);
* each ECO route marks the wires of the clock nets that it does not route
  again FIXED for the route, and ROUTED after it;
* the ECO's sessions give ``scan_out`` shift mode's hold budget against
  ``clk``'s mean arrival;
* a third round (``14_eco``) repairs what the second round's route leaves.

The first round ran in the session of 2026-12-26 from 10:50 (commit
37c8dff, 8 threads); the session's stop ended it after its route, and the
next session resumed at commit 0ab4ddb, whose change leaves the first
round's key as it was, with ``make views THREADS=8`` and then ``make
signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --record"``.

ECO round 1
-----------

.. code-block:: text

   clk spread at SS before trim round 0: 82.6 ps
   eco clk trim: 8 buffers
   [INFO RSZ-0038] Inserted 84 buffers in 65 nets.
   eco_hold_pin: 279 scan inputs given a delay cell
   [INFO RSZ-0032] Inserted 1832 hold buffers.
   clock drivers resized above 56 ps: 9
   slew drivers resized: 55 of 55
   repaired: SS setup worst 0.9 ps
   repaired: SS hold worst 6.8 ps
   repaired: FF hold worst 3.8 ps
   repaired: 0 slew and 0 capacitance violations
   eco: cells new 2210 resized 70 moved 0, 0 cells beside them, 4461 nets routed again

Two more new cells than in lanes-5's first round (2,208), as the
``scan_out`` budget's trial in lanes-5 foretold (two more hold buffers). The route of the 4,461 nets stopped twice at pins
without access point (DRT-1231: ``gen_lane[0].u_lane.u_rf.g_word[62]``
bit 6's D pin in the first pass of the first attempt, the FMA's
``special_2`` scan input after the second pass of the second), and the
third attempt counted

.. code-block:: text

   13,460  1,228  803  141  61  13  13  0

and ended clean after 8 passes in 35.7 minutes (23.3 GB at its peak). On
its extraction:

.. code-block:: text

   after eco: SS setup worst -32.5 ps
   after eco: SS hold worst -19.6 ps
   after eco: FF setup worst 237.4 ps
   after eco: FF hold worst -35.6 ps
   after eco: 25 slew and 0 capacitance violations

as in lanes-5's first round (-31.5, -16.4, -32.7 ps and 22 slew
violations), whose clock edits the round repeats.

ECO round 2
-----------

The second round (``13_eco``) leaves the clock as routed:

.. code-block:: text

   eco clk trim: none, the round repairs the data paths alone (eco_clock_rounds)
   [INFO RSZ-0038] Inserted 7 buffers in 12 nets.
   [INFO RSZ-0040] Inserted 4 buffers.
   eco_hold_pin: 32 scan inputs given a delay cell
   [INFO RSZ-0032] Inserted 147 hold buffers.
   slew drivers resized: 3 of 4
   repaired: SS setup worst 3.8 ps
   repaired: SS hold worst 7.5 ps
   repaired: FF hold worst 5.0 ps
   repaired: 13 slew and 0 capacitance violations
   eco: cells new 190 resized 8 moved 0, 0 cells beside them, 395 nets routed again

Its route, with 3,611 clock nets keeping their wires, ended clean in its
first attempt after 5 passes (1,956 207 117 3 0) in 21.5 minutes, and on
its extraction:

.. code-block:: text

   after eco: SS setup worst -13.5 ps
   after eco: SS hold worst 7.5 ps
   after eco: FF setup worst 237.4 ps
   after eco: FF hold worst 4.2 ps
   after eco: 14 slew and 0 capacitance violations

Hold held through the route, as in lanes-5's trial of a data-only round.

ECO round 3
-----------

.. code-block:: text

   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0051] Resized 4 instances: 2 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 8 hold buffers.
   slew drivers resized: 0 of 2
   repaired: SS setup worst 3.1 ps
   repaired: SS hold worst 7.5 ps
   repaired: FF hold worst 5.0 ps
   repaired: 14 slew and 0 capacitance violations
   eco: cells new 8 resized 4 moved 0, 0 cells beside them, 35 nets routed again

Its route ended clean after 4 passes (198 10 2 0) in 21.1 minutes: even
35 nets cost the router's pin access and a pass over the whole tile. On
its extraction the ECO's own report reads setup +3.1 ps at SS and hold
+7.5 ps at SS and +5.0 ps at FF, with the same 14 slew violations, worst
381.5 ps at ``_079818_/A2``. The two slew drivers left are a BUFx24, the
largest buffer, and a scan flop, which takes no other cell: no resize can
mend them.

The slew nets
-------------

A session on the first round's database and extraction listed the pins
over the limit and their nets. After the second round's repair and
resize, two nets were left:

* ``net24716``: ``load_slew24717`` (BUFx16f, BUFx24 after the resize)
  drives 21 OA22 and OA222 select inputs of lane 0's register file over
  x 74.5 to 108.7 um and y 46.3 to 93.3 um, on 240 um of wire (M5 71 um,
  M3 58 um, M4 42 um, M2 26 um, M6 24 um, M7 18 um). It reads about
  0.40 ns at SS, TT and FF alike in lanes-5's sign-off: the wire's RC,
  not the drive;
* ``_004105_``: the output of ``gen_lane[0].u_lane.u_rf.g_word[14]``
  bit 10 (SDFHx1) to three gates within 4 um and the first round's
  scan-input delay cell 20 um east along the same row, just below the
  lower edge of parameter bank 0. The round's incremental global route
  gave it guides up M5 over the bank to y 143.6 um, along M6 and down M3
  (about 150 um of wire), and the flop's output reads 354 ps.

The design repair buffers a net against its placement estimate, on which
these meet the limit, and the resize cannot help where the wire
dominates or the driver has no larger cell.

Trial: the slew split
---------------------

Commit cb9427d adds a step to every ECO round after the driver resize:
for each net with a pin still over the limit, the loads are grouped by
place, the farthest from the driver first, each group holding the loads
within 10 um (``eco_split_radius_um``) of its first; every group of two or
more loads beyond 10 um from the driver gets a buffer at its centre, and
a driver that took no larger cell gets a BUFx4 beside it for what its net
still drives. Clock nets are left to the tree. The second round's repair,
run again with it on the first round's database and extraction in a
build folder of its own (2 threads, 10 minutes):

.. code-block:: text

   slew split _004105_: 4 loads, 1 buffers, one beside its driver
   slew split net24716: 21 loads, 6 buffers
   slew split: 7 buffers on 2 nets
   repaired: SS setup worst 3.8 ps
   repaired: SS hold worst 7.5 ps
   repaired: FF hold worst 5.0 ps
   repaired: 0 slew and 0 capacitance violations
   eco: cells new 197 resized 8 moved 0, 0 cells beside them, 403 nets routed again

No pin is over the limit on the round's estimates, with setup and hold as
in the round without the split. Whether the split nets route short
enough is for the next run's routes to show; the trial did not route.

Trial: trunk guides widened
---------------------------

The trunk nets' wire below M5 in lanes-5's trial of the lifted guides
(the trunk nets routed alone on lanes-5's global-route database) is
mostly the lane register files' word trees: 1,226 of its 1,544 shapes
outside the pins' 1 um margin, 435 of its 547 um of wire. A probe that
listed every such shape with its distance to the nearest pin of its net
found pairs of M4 jogs about 4 um apart along straight M5 runs, at the
west edge of the run's one-gcell guide column; at those places the word
trees' M6 wires end in vias to M5 on the tracks inside the column (lane
0's register file, y 59.5 to 62 um, x 87 to 103 um, 11 word-tree nets on
M6 within 2.5 um of height).

In a trial on the same database, each guide box of a trunk net on M5 to
M7 was widened by one gcell (0.57 um) on both sides across its layer's
direction after the lift, 19,959 boxes, and the trunk nets were routed
alone again at four threads: four passes (1,140 33 7 0) in 23 minutes.
The same probe:

.. code-block:: text

   lifted guides           313 nets  547.0 um below M5 beyond pin access  1,544 shapes
   lifted, widened         218 nets  227.2 um                               898 shapes

of which the register files' word trees keep 155.0 um (141.2 um on the
nets from a word's root buffer to its four leaf buffers, 13.8 um on the
word gates' outputs). Commit bad49a4 widens the boxes in the detailed
route and in each ECO route. The probe counts shapes as the conformance
script does but is not that script; the figures of record are the
conformance report's on a routed database.

Sign-off
--------

``make views`` (the final database, GDS and views in 59 minutes after the
third round, beside another run's detailed route) and ``make signoff
THREADS=8 SIGNOFF_FLAGS="-j 12 --record"`` (48 minutes, 16:12 to 17:00)
ran in the clone, at commit 0ab4ddb. SIGNOFF FAIL: ``slack`` failed, ``clocks`` and ``electrical``
stayed open on their pending rows; every other check passed, ``lock``
aside, which found no locked limits beside the clone (it passes in the
project's own folder, where CI runs it). The summary is in
``runs/lanes-6/signoff.txt`` and the worst paths in
``runs/lanes-6/worst_paths.txt``.

.. code-block:: text

   setup/func/SS         -1.9 ps   prs_ready -> u_prs_egress.count[2], 1 of 42,729 endpoints
   hold/func/FF          +4.6 ps   (TT +6.6, SS +7.5; shift mode the same)
   output hold, shift    met       (the pending row is to be removed)
   clocks slew/TT        152.2 ps  lane 0 rf word 43 clock pins, 20 of 20,181 over 60 ps
   electrical slew/SS    381.5 ps  _079818_/A2, 14 pins over (8 at TT, 9 at FF)

Hold is met at every corner in both modes, and ``scan_out[5]`` meets
shift mode's output hold: the slack check failed on the two pending rows
under which nothing fails any more (removed) and on one setup endpoint.
That endpoint is a pressure-port input, ``prs_ready``, into the pressure
egress count: its 600 ps input budget counts from the core clock's mean
arrival, and its path carries a 138.8 ps hold cell (``hold25507``,
HB4xp67) from the tree stage's hold repair; the ECO's own report read
+3.1 ps for setup at SS on the same extraction, and sign-off 5.0 ps less.
Commit 7bee7e9 gives the ECO's setup repair a margin of 10 ps and keeps
its hold repair from taking setup slack below it.

Other figures: ``ir`` VDD 1.94%, VSS 2.19%; ``power`` 41.19 mW on the
workload at TT; ``drc`` no marker beyond the stock classes (51,784
markers in those); ``routing`` no open, short or rule item; ``lvs``
passed; 1,293,965 um of wire and 1,430,399 vias; 99,216 placed cells,
16,526 um2 of cell area.

The project's checks: core skew failed at SS (84.0 ps against 80, the
latest sink ``gen_lane[0].u_lane.u_rf.g_word[43].value[24]``) and passed
at TT (75.8 ps) and FF (71.7 ps); scan shift through the eight chains
(20,178 flops), the reset X-check, the fabric crossing on the final
netlist (300 cycles in reset, 1,004 out of it) and the abstract, netlist
and Liberty view checks passed. Conformance failed on the trunk item
alone: 381 of 1,253 trunk nets with 1,966.05 um below M5 beyond pin
access (``runs/lanes-6/conformance.txt``); the detailed route is
lanes-5's, without the lifted guides.

Word 43's leaf net
------------------

The clock-slew misses, the skew miss at SS and the clock pins over 60 ps
are all on one leaf net, ``clknet_2_0__leaf_gen_lane[0].u_lane.u_rf
.g_word[43].gclk``, a BUFx12 driving eight flops at x 65 to 92 um, y 50
to 68 um. It had 68 um of wire after the detailed route; on the final
database it has about 170 um, down M5 at x 65.8 um to the die's lower
edge (y 1.9 um), along M4 and back up M3 and M5. The net is not among
the 4,461 nets that the first round listed to route again, yet it had no
wire in the round's placed database. A probe of that database counted 52
such nets, listed nowhere; a rerun of the round's repair in a build
folder of its own counted none of them before its incremental global
route and 42 after it: the incremental route reroutes nets that the round
did not change and takes their wires, and the detailed route then
follows their new guides. The word-43 leaf net's guides ran down to the
die's lower edge (159 um of guide for a half-perimeter of 45 um).

The round's guides also carry the slew nets. Of the 4,461 listed nets, 26
have guides longer than twice their pins' half-perimeter plus 20 um; for
a net of many pins that measure is no detour (``net24716``, 225 um of
guide for 21 loads over 34 by 47 um, is about what a Steiner tree of
such loads takes), but for the register-file flop output ``_004105_``,
157 um of guide for four pins within 24 um, it is. The GR stage's guides
of the 2,251 of these nets that existed then came to 1.16 times their
half-perimeters in total, the round's guides of all 4,461 to 1.27 times.

Commit 7bee7e9 first counted nets without a wire before the incremental
route, where there are none; commit cf28a71 counts and lists them after
it.

Trial: the incremental global route on infinite capacity
--------------------------------------------------------

The first round's repair ran again twice in build folders of their own
on lanes-5's routed database and its extraction (4 threads, about 18
minutes each): once with the flow's layer adjustments left out of the
session, once with ``global_route -end_incremental -infinite_cap``. A
probe summed each listed net's guide boxes (their length beyond one
gcell) against the half-perimeter of its pins:

.. code-block:: text

   round as in lanes-6        4,461 nets  39,098 um of guide  26 over 2x+20 um  _004105_ 157 um  word-43 leaf 159 um
   no layer adjustment        4,461 nets  39,098 um           26                157 um           159 um
   infinite capacity          4,505 nets  40,679 um           28                under 46 um      115 um

The layer adjustments change nothing in the incremental route. On
infinite capacity the flop output takes a direct guide and the leaf net
a shorter one, and the guides of all listed nets split among the layers
as before (M2 7,925 um, M3 8,059, M4 6,055, M5 9,827, M6 4,357, M7 4,456
against 8,033, 7,909, 5,781, 9,653, 4,262 and 4,587). The infinite-
capacity run also carried commit 7bee7e9's setup margin (2,213 new cells,
setup +11.6 ps on its estimates); it still lost 42 unlisted nets' wires,
14 of them word-tree nets of lane 0's register file. Commit cf28a71 routes
the ECO's nets on infinite capacity; whether the detailed router takes
the crowding that the global route no longer avoids is for the next
run's routes to show. Why the incremental route reroutes nets that did
not change was not traced.
