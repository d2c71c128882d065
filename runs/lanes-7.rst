lanes-7: trunk guides on the trunk layers, and the ECO with slew split
======================================================================

Run lanes-7 takes lanes-5's build folder through its global route (same
keys from synthesis to ``10_route_global``, copied) and runs the flow
from the detailed route on, in a clone of the repository at eight
threads:

* the detailed route with the trunk nets' guides lifted off M2 to M4
  outside their pins' gcells (commit d028e70) and their trunk-layer boxes
  widened by a gcell (commit bad49a4);
* the ECO with the slew split (commit cb9427d), a 10 ps setup margin
  (commit 7bee7e9) and its incremental global route on infinite capacity
  (commit cf28a71), from commit 4ab04e6 on, and with the clock nets'
  wires kept across that route (commit 888bd0c) from the first round's
  third start on.

Detailed route
--------------

The route started at 15:16 on 2026-12-26 (commit bad49a4) and ran beside
run lanes-6's ECO and sign-off, paused while lanes-6 ran a detailed route
or its sign-off (about 1 h 50 min of running in 2 h 38 min):

.. code-block:: text

   trunk guides: 2883 gcell boxes of 111 of 1245 trunk nets moved to the trunk layers
   trunk guides: 19959 boxes on the trunk layers widened by a gcell

and counted, pass by pass,

.. code-block:: text

   60,598  14,408  13,183  1,154  219  91  41  34  34  0

ending with no violation after 10 passes (22.3 GB at its peak), against
lanes-5's 11 passes (59,528 after the first). The conformance script on
this database (``scripts/conformance.tcl`` with ``STAGE=routed``):

.. code-block:: text

   FAIL 262 clock trunk nets with 241.97 um of wire and 1003 via landings below M5 beyond pin access (pin access 1941.46 um, 32721 landings)

against 374 nets and 1,666.52 um on lanes-5's detailed route. A probe
that lists each shape outside the pins' 1 um margin found 1,611 of them,
none over 3.0 um long: 179.6 um on 177 word-tree nets of the lane
register files, 18.9 um on 18 nets of the core tree, 10.5 um on 37 other
word trees and 31.3 um on 31 other nets; 846 of them are M4 via landings
and 442 M4 wires, the jogs round the crowded M5 tracks where a register
file's word trees gather.

ECO
---

The ECO's first round started after the detailed route at commit
4ab04e6 (``make views THREADS=8`` and then ``make signoff THREADS=8
SIGNOFF_FLAGS="-j 12 --record"``).
On the detailed route's extraction, before the ECO:

.. code-block:: text

   routed: SS setup worst -51.7 ps
   routed: SS hold worst -17.0 ps
   routed: FF hold worst -24.7 ps
   routed: 153 slew and 0 capacitance violations
   clk spread at SS before trim round 0: 78.0 ps

(lanes-5's route read -52.3, -9.8 and -16.0 ps, 92 slew violations and
82.6 ps). The first round's repair (18:02 to 18:20):

.. code-block:: text

   eco clk trim: 7 buffers
   eco_hold_pin: 247 scan inputs given a delay cell
   [INFO RSZ-0032] Inserted 1452 hold buffers.
   slew drivers resized: 54 of 54
   slew split: 0 buffers on 0 nets
   repaired: SS setup worst 10.2 ps
   repaired: SS hold worst 8.2 ps
   repaired: FF hold worst 3.9 ps
   repaired: 0 slew and 0 capacitance violations
   eco: cells new 2111 resized 68 moved 0, 0 cells beside them, 4278 nets routed again
   eco: 115 more nets lost their wires to the incremental global route, 4393 nets to route

The first attempt of its route stopped at a pin without access point
(DRT-1231, ``gen_lane[2].u_lane.u_rf.g_word[33]`` bit 10's D pin, in the
first pass), and so did the second (``gen_lane[0].u_lane.u_rf.g_word[62]``
bit 6's D pin, the pin of lanes-6's first attempt). The third attempt was
in its first pass (11,524 violations at 80%) when the session's stop
ended the run.

The incremental global route's lost wires
-----------------------------------------

Of the 115 nets whose wires the round's incremental global route took,
36 were clock nets (word and leaf nets of the lane register files among
them), the kind of net whose new route failed clock slew and core skew
on lanes-6. A probe on this run's detailed route (one session at four
threads): a lane 0 register-file flop given another cell
(``SDFHx2_ASAP7_75t_L``) and its own back after ``global_route
-start_incremental`` lost the wires of all five of its nets (clock, D,
QN, SE, SI) to ``global_route -end_incremental``; a lane 1 flop treated
the same way, whose nets' wires were detached (``dbWire detach``) across
the route and attached after it, kept all five. Repair tries cells and
takes them back, so the route reroutes nets that the round leaves as
they were. A second probe detached the wires of 2,426 unchanged signal
nets across an incremental route with no change: the route took 12 s
and changed none of their guides.

Commit 45d99fc detached the wire of every net that the round does not
route again (97,049 nets) across the route. The first round's repair ran
again from its start at that commit (20:19) and came to the same cells
(2,111 new, 68 resized, 4,278 nets to route), but its incremental route
then stood in the router's maze stage on one thread for 34 minutes and
was stopped. Why is not traced: in a probe with 500 cells given another
cell and their own back, the route took under a second with every net's
wire detached, and a second with the 3,603 clock nets' wires detached
(995 signal nets then lost theirs). Commit 888bd0c detaches the clock
nets' wires alone, and the round ran again from its start at that
commit (21:09):

.. code-block:: text

   eco: cells new 2111 resized 68 moved 0, 0 cells beside them, 4278 nets routed again
   eco: 3580 clock nets not routed again kept their wires across the incremental global route
   eco: 79 more nets lost their wires to the incremental global route, 4357 nets to route

with the repair's figures as above. No clock net lost its wire.

Its route stopped at a pin without access point (DRT-1231) in each of
its first four attempts, each time at a register flop's pin on a net
that the round had not listed, within 2.3 um of a new hold cell:

.. code-block:: text

   attempt 1  gen_lane[2].u_lane.u_rf.g_word[33] bit 10, D    first pass at 70%, 21:27 to 21:51
   attempt 2  gen_lane[0].u_lane.u_rf.g_word[62] bit 6, D     first pass at 90%, to 22:15
   attempt 3  u_chan_load.u_buffer.g_word[9] bit 13, SE       second pass (first 13,648), to 22:55
   attempt 4  gen_lane[2].u_lane.u_rf.g_word[9] bit 28, SE    second pass (first 13,656), to 23:38
   attempt 5  gen_lane[2].u_lane.u_rf.g_word[20] bit 0, D     third pass (first 13,695, second 1,485), to 00:25

the first two at the pins of the attempts of the session before. A probe
ran pin access alone (``pin_access``, four threads, 387 s) on the
round's placement: every one of the 381,534 signal pins of standard cells
had a preferred access point, and those of the first three stopped pins
were the same as on the detailed route before the round. A second probe
compared each pin of the nets that the round leaves as routed with its
net's wire on the detailed route: on 245,346 of 367,460 such pins no
wire or via shape covers the pin's preferred access point, the four
stopped pins among them, so where a wire meets its pin tells nothing of
a stop. Why the router finds no access point at those pins is not
traced. Commit 0f5e7d7 keeps the
attempts that stopped at such a pin when a round's repair runs again and
lists the same nets (the build rule alone, no stage key changes), so
that a resumed round goes on from its next attempt; this run's make
predates it. Attempt 6 started at 00:25, was paused (SIGSTOP) in its
second pass from 00:56 to 01:07 for the trial below, and ended clean
after 10 passes at 01:22:

.. code-block:: text

   13,706  1,498  959  43  13  11  6  3  3  0

   after eco: SS setup worst -20.9 ps
   after eco: SS hold worst 6.9 ps
   after eco: FF hold worst -5.8 ps
   after eco: 27 slew and 0 capacitance violations

(on its own extraction; the second round repairs what is left). Of the
3,580 clock nets that kept their wires, 3,520 have the same wire length
on the round's database as on the detailed route, and 60 changed by
-8% to +32% (57 within 20%); how the router changed them with their
wires marked fixed is not traced. The
second round (``13_eco``) started at 01:27 and was running at the
session's stop, which ended the run. Its build folder did not survive to
the next session, and the host port change of commit df9c56e then called
for a new layout from synthesis (run lanes-8), so lanes-7 ends here
without a final database or sign-off.

*Trial: unchanged nets fixed.* If the stops came from the router ripping
up nets that the round left as routed, fixing those nets' wires for the
route, as the clock nets' are, would end them. A trial route of the
round's placement (first attempt's nets, four threads) marked the wires
of all 94,803 nets that the round does not route again fixed. It
stopped at DRT-1231 at the first attempt's pin
(``gen_lane[2].u_lane.u_rf.g_word[33]`` bit 10's D pin) in its first
pass at 60%, as the first attempt did: the router reaches that pin with
its net fixed, so the stops do not come from ripping nets up.

Trials on the trunk residue
---------------------------

Two trials routed the trunk nets alone (every other net's guides cleared)
on this run's global-route database at four threads, to see whether the
residue of the detailed route moves with the trunk layers' use. The
probe of lanes-6's trial (each trunk shape below M5 with its distance to
the nearest pin of its net) measured each.

*Vertical runs on M7.* The lift moved every guide box below M5, and every
M5 box outside the pins' gcells, to M7 for vertical runs and M6 for
horizontal ones, so that a run stepping round a via on its own layer
steps on another trunk layer; then the widening as in the flow. Four
passes (1,334 32 4 0) in 24 minutes:

.. code-block:: text

   flow's lift and widening   218 nets  227.75 um below M5 beyond pin access  898 shapes  (M4 175.6, M3 27.8, M2 24.4)
   vertical runs on M7        196 nets  337.24 um                              635 shapes  (M4 150.2, M3 146.9, M2 40.1)

Fewer nets and shapes, but more wire: the router took vertical runs of
up to 3.7 um on M3 beside the pins instead of climbing to M7. Not taken.

*Routing layers M5 to M7.* With ``detailed_route -bottom_routing_layer
M5`` the router stops at once (DRT-0509: the option has given way to
``set_routing_layers``). With ``set_routing_layers -signal M5-M7 -clock
M5-M7``, pin access found an access point for every pin (none without),
but the first pass could not reach the pins on M1 from M5 (145 DRT-0255
messages, maze route finds no path, in its first minutes), and the trial
was stopped. Neither the router's options (``help detailed_route``) nor the
database's net commands offer a lowest layer for one net.
