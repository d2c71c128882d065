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
  (commit cf28a71), from commit 4ab04e6 on.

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
ended the run; the stage (repair and route) runs again from its repair in
the next session, on the kept detailed route and its extraction.

