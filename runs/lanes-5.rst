lanes-5: the outline of the frozen netlist, and the ECO in rounds
=================================================================

Run lanes-5 takes the netlist of lanes-4 (same synthesis and scan keys,
copied with the build folder's first two stages) through the flow again
from the floorplan, with ``make eco THREADS=8``, for the misses of the
lanes-4 sign-off:

* the floorplan keeps the frozen netlist's core of 316.44 by 158.22 um,
  so the die is 52,136 um2 against the outline's 52,140 (lanes-4 sized
  its core from its own netlist and its die of 52,311 um2 failed);
* the tree stage's latency trim is a procedure of its own, with the same
  result on lanes-4's placement (11 buffers, 50.2 ps before the last
  round), and each ECO round trims the clock again on its extraction, in
  one round with a window of 65 ps at SS;
* the ECO runs two rounds, each on the extraction of the database before
  it, each route attempt in a session of its own, with a 20% slew margin
  on design repair and the driver of each pin still over the slew limit
  given twice its drive.

The floorplan of lanes-5 fills the fixed core to 52.1%:

.. code-block:: text

   cells 14308.5 um2, macros 11797.6 um2, core 316.44 x 158.22 um, utilization 52.1%

The tree stage (23:41 to 00:00):

.. code-block:: text

   clk spread at SS before trim round 0: 95.3 ps
   clk spread at SS before trim round 2: 49.9 ps
   clk trim: 48 buffers
   ctl_clk delay: 11 buffers of 22.8 ps, 11.9 ps before clk at SS, was 256.0 ps
   [INFO RSZ-0032] Inserted 4048 hold buffers.
   slack SS  clk       setup 4.1 ps  hold 12.3 ps
   slack FF  clk       setup 247.1 ps  hold 1.7 ps
   clock routes: clk      SS  spread  60.7 ps, latency 411.5 to 472.3 ps
   clock routes: clock pin slew worst 93.3 ps, 28 pins over 60 ps
   clock drivers resized above 50 ps: 40

The global-route stage (to 00:15) removed its overflow in ten extra passes
(six in lanes-4) and ended with none on any layer:

.. code-block:: text

   global route: clk      SS  spread  71.1 ps, latency 409.9 to 481.0 ps
   global route: clk      FF  spread  57.5 ps, latency 246.1 to 303.7 ps
   global route: clock pin slew worst 69.1 ps, 9 pins over 60 ps
   hold_pin: 102 scan inputs given a delay cell
   slack SS  clk       setup 15.7 ps  hold 3.5 ps
   slack FF  clk       setup 243.9 ps  hold -9.2 ps

The clock is worse than in lanes-4 at every step (95.3 against 66.4 ps
before the trim, 71.1 against 54.9 ps on global routes at SS), and every
clock pin over 60 ps lies on a register-file word clock. With the 27 ps
that routing added in lanes-4, the routed spread at SS would be near
98 ps, which the ECO's trim has to take down to its window.

Detailed routing resumed in the following session from the global-route
stage, whose key was kept, and counted on 8 threads, pass by pass:

.. code-block:: text

   59,528  14,643  13,506  972  131  22  13  13  1  1  0

and ended with no violation after 11 passes in 1 h 38 min (22.4 GB at its
peak), against 20 passes and 1 h 57 min in lanes-4, with 1,413,245 vias.
The conformance script on this routed database (``scripts/conformance.tcl``
with ``STAGE=routed``, as ``make conformance`` runs it) finds 374 of 1,245 clock trunk nets
with 1,666.52 um of wire below M5 beyond pin access (339 nets and
1,148.04 um in lanes-4).

Clock trunk trials
------------------

Three sessions on copies of this run's global-route database, while the
detailed route and the ECO ran, each with 4 threads and writing nothing
to the build folder, asked whether the signals push the trunks below M5.
In each, the clock trunk nets alone were given guides and routed by the
detailed router to the end of its passes (every other net's guides
cleared), and the conformance script read the result:

.. list-table::
   :header-rows: 1

   * - trial
     - trunk nets with low guides away from their pins
     - router passes
     - trunk nets below M5 beyond pin access
   * - guides of the stage's full global route
     - 111
     - not routed
     - not routed
   * - global route of the trunk nets alone, then the router
     - 47
     - 924, 40, 17, 2, 2, 0
     - 290 nets, 2,014.52 um
   * - as above, with M2 to M4 blocked outside windows of 0.9 um round
       every trunk pin
     - 47
     - 1,735, 69, 38, 12, 7, 7, 0
     - 250 nets, 1,143.84 um

The first of the three sessions, which loaded no timing constraints, wrote
the same database as the second, which loaded them, byte for byte; the
table gives the second and the third, and the first row's count comes
from the second session before its own global route. With no signal wire on the tile the trunks still leave
M5 to M7 (1,427.8 um on M4, 543.1 um on M3 in the second trial), so the
signals are not the cause. The global router itself puts 47 trunk nets on
M4 with no congestion at all, every one of them an upper net of a word
tree (a word gate of a lane register file, the load buffer or the result
store to its first buffer, or that buffer to its four), all of the
database's clock type; its clock layers do not hold them. The blocked layers did not hold the rest, most likely
because the windows merge: the tree builder puts the word trees' first
buffers of a lane's register file in one spot (lane 0: 43 trunk pins
within x = 77 to 89 um, y = 56.7 to 60.0 um), and the one long low wire
of the third trial that was read there (the net from word 48's first buffer to its four,
12.4 um on M4 at y = 58.2 um) runs through it; the others were not read. Routing the trunks before the
signals is therefore no cure on its own. What is left to try: spread those
buffers and the word gates, so that each word tree climbs to M5 beside its
own pins, and find which nets the global router leaves off its clock
layers.

ECO round 1
-----------

The first round (``12_eco``, from the routed database and its
extraction) read the routed tile and repaired it on placement estimates:

.. code-block:: text

   routed: SS setup worst -52.3 ps
   routed: SS hold worst -9.8 ps
   routed: FF hold worst -16.0 ps
   routed: 92 slew and 0 capacitance violations
   clk spread at SS before trim round 0: 82.6 ps
   eco clk trim: 8 buffers
   eco_hold_pin: 279 scan inputs given a delay cell
   clock drivers resized above 56 ps: 9
   slew drivers resized: 55 of 55
   repaired: SS setup worst 0.9 ps
   repaired: SS hold worst 6.8 ps
   repaired: FF hold worst 3.8 ps
   repaired: 0 slew and 0 capacitance violations
   eco: cells new 2208 resized 70 moved 0, 0 cells beside them, 4457 nets routed again

The 2,208 new cells are the 8 trim buffers, 84 slew buffers, 7 setup
buffers, 279 scan-input delay cells and 1,830 hold buffers. The routed
spread at SS, 82.6 ps, is below the 98 ps that the global route and
lanes-4's routing loss foretold. The route of the 4,457 nets stopped twice
at pins without access point (DRT-1231: a register-file flop's D pin in
the first pass of the first attempt, an FMA flop's scan input after the
second pass of the second), and the third attempt, with those pins' nets
rerouted in a session of its own, counted

.. code-block:: text

   13,429  1,260  823  118  29  21  21  0

and ended clean after 8 passes in 40 minutes (23.2 GB at its peak). On
its extraction:

.. code-block:: text

   after eco: SS setup worst -31.5 ps
   after eco: SS hold worst -16.4 ps
   after eco: FF setup worst 237.4 ps
   after eco: FF hold worst -32.7 ps
   after eco: 22 slew and 0 capacitance violations

The route undid much of the repair (setup 0.9 to -31.5 ps, FF hold 3.8 to
-32.7 ps). A session of its own on the round's database and extraction
(both corners, the ECO's constraints) counted 11 setup endpoints below
zero at SS, 55 hold endpoints at FF and 1 at SS, and read the worst paths:

* setup, -31.5 ps at SS: ``gen_lane[0].u_lane.select_a[18]`` into
  ``u_chan_store.st_wr_data[36]``, the same class as lanes-4's last miss.
  The launching flop hangs on the ``regs`` branch of the core tree
  (497.0 ps of clock latency at SS, behind the root's delay buffers and
  two trim buffers), and the data path crosses an OR2x4 with 156.3 ps and
  an OA222x2 with 146.6 ps of delay;
* hold, -32.7 ps at FF: the scan shift from
  ``gen_lane[0].u_lane.u_rf.g_word[49].value[24]`` into word 43's bit 24
  (QN straight to SI), whose capture clock comes 73.3 ps after the launch,
  47.8 ps of it on the capture flop's leaf net;
* slew: the violators report lists 11 pins over the 320 ps limit, worst
  372.1 ps at ``_079818_/A2`` (the round's own count is 22 violations).

The second round starts from this extraction.

ECO round 2
-----------

The second round (``13_eco``, from the first round's database and its
extraction):

.. code-block:: text

   clk spread at SS before trim round 0: 79.6 ps
   eco clk trim: 10 buffers
   eco_hold_pin: 384 scan inputs given a delay cell
   clock drivers resized above 56 ps: 7
   slew drivers resized: 3 of 4
   repaired: SS setup worst 0.4 ps
   repaired: SS hold worst 7.3 ps
   repaired: FF hold worst 2.3 ps
   repaired: 13 slew and 0 capacitance violations
   eco: cells new 778 resized 15 moved 0, 0 cells beside them, 1565 nets routed again

Of the 778 new cells, 10 are trim buffers, 7 design-repair buffers, 10
setup buffers and 384 scan-input delay cells; the hold repair's last line
reports 220 buffers, and the other 147 were not traced to a step (the
repair's log counts a pass at a time, as in lanes-4). The slew miss left
on the estimates is the input of one of the first round's scan-input
delay cells, ``eco_hold_pin_23025015/A`` (368.5 ps): its driver is not
among the three that the resize changed.

The route of the 1,565 nets ended clean in its first attempt after 10
passes:

.. code-block:: text

   7,585  1,065  630  130  74  14  9  5  5  0

and on its extraction:

.. code-block:: text

   after eco: SS setup worst -37.8 ps
   after eco: SS hold worst -13.1 ps
   after eco: FF setup worst 234.7 ps
   after eco: FF hold worst -34.3 ps
   after eco: 16 slew and 0 capacitance violations

A session of its own on this database and extraction, as after the first
round, counted 13 setup endpoints below zero at SS, 49 hold endpoints at
FF and 5 at SS. The worst setup path is the first round's
(``select_a[18]`` into ``st_wr_data[36]``), its data path within 8 ps of
that round's, but its launch clock at the leaf buffer 24.4 ps later
(521.4 against 497.0 ps at SS). The worst hold path is again a scan shift
inside lane 0's register file (word 6 into word 40, bit 29), and the worst
slew pin, ``_079818_/A2``, rose from 372.1 to 403.8 ps.

Both rounds' repairs met setup and hold on their own estimates (+0.9 and
+0.4 ps of setup, +3.8 and +2.3 ps of FF hold) and both routes took 30 to
40 ps of it back. The second round's setup miss moved with the clock, not
the data. The likely cause, read from these two paths and not traced
further, is that each round trims the clock and resizes clock drivers and
the repair then times the data against the estimated, not the routed,
clock. The rounds do not converge as they stand. The next step is to
route and extract the clock edits before the data repair reads them (or
to leave the clock alone in the ECO), and to read why the slew nets route
longer than estimated. ``make -j3 views THREADS=8`` then built the final
database, the GDS and the hand-off views from it in 28 minutes.

Sign-off
--------

In the next session (commit 537f89f, flow of 96047cd, no flow file
changed), ``signoff run signoff/hms_tile.toml -D build=build --out
build/signoff -j 12 --record`` ran on the final database in about 47
minutes, and the project's six checks of ``make signoff`` ran beside it
with the same commands and ``THREADS=8``. SIGNOFF FAIL: ``slack`` failed,
``clocks`` and ``electrical`` stayed open on their pending rows, and
``goals`` failed only on the die-area pending row, under which nothing
failed any more (the die is 52,136 um2 against 52,140); that row and the
core-skew row are removed. Every other check passed: ``routing`` (no
open, short or rule item), ``drc`` (no marker beyond the 15 stock rules,
51,949 markers in those, on 113 of 561 windows), ``lvs``, ``ir`` (VDD
1.94%, VSS 2.20%), ``power`` (41.26 mW), ``rtl``, ``equiv``,
``gatesim``, ``mutants`` and the rest. The summary is in
``runs/lanes-5/signoff.txt`` and the worst paths in
``runs/lanes-5/worst_paths.txt``.

.. code-block:: text

   setup/func/SS         -37.8 ps  select_a[18] -> st_wr_data[36], 13 of 42,729 endpoints
   hold/func/FF          -34.3 ps  lane 0 rf word 6 -> word 40 (SI), 49 endpoints (15 at TT, 5 at SS)
   output_hold/shift/SS  -60.6 ps  u_fab_stage2.q[2] -> scan_out[5] (54.9 at TT, 50.7 at FF)
   clocks slew/TT        147.3 ps  lane 0 rf word 40 clock pins, 39 of 20,181 over 60 ps
   electrical slew/SS    403.3 ps  _079818_/A2, 16 pins over (9 at TT and FF)

The project's checks: core skew passed at every corner (64.3 ps at SS,
58.5 ps at TT, 57.7 ps at FF, against 80 ps), and so did the scan shift
through the eight chains (20,178 flops), the four-state reset simulation
on the RTL and the synthesized netlist, the fabric crossing on the final
netlist (300 cycles in reset, 1,004 out of it) and the abstract, netlist
and Liberty view checks (no view value more than 3.0 ps from flat timing
at SS, TT or FF). Conformance failed on the trunk item alone: 389 of 1,263
trunk nets have 2,150.58 um of wire below M5 beyond pin access
(``runs/lanes-5/conformance.txt``).

Of the 49 hold misses at FF, the four worst capture in word 40 of lane 0's
register file. That word's leaf net from ``clkbuf_2_0_0`` to its nine
flops had 68 um of wire on M2 to M4 (43 vias) after the first round and
154 um up to M7 (120 vias) after the second, though it is not among the
1,565 nets that the second round routed again: the router's later passes
rip up any net in a window with violations, the clock's too. Its delay to
the flop is 46.3 ps at FF on the extraction against 5.8 ps on placement
estimates, and its flops carry the 147.3 ps clock slew. The capture path
also runs through a second-round trim buffer (21.3 ps at FF). The worst
setup path's launch clock runs through the second round's trim buffer at
the root of the register branch (37.4 ps at SS on the extraction). Both
misses follow the second round's edits of the clock and the route's
changes to clock nets that were to keep their wires.

The slew misses are nets that the router took far longer than their pins
need, read on the final database: the three worst pins (403.3 to 400.7 ps)
are loads of ``net24716``, a BUFx24 from the design repair driving 21
OA22 and OA222 gates within 17 by 47 um over 236 um of wire (M3 66 um, M5
67 um, M4 46 um), and ``eco_hold_pin_23025015/A`` (369.3 ps) sits on a
register-file flop's output whose four loads lie within 21 um of it, over
157 um of wire up to M6. The design repair buffers such nets against
placement estimates, on which they meet the limit, and the driver resize
(twice the drive) cannot help where the wire dominates. Not traced
further: why the router detours there.

The shift-mode output hold miss is new: chain 5 ends on a fabric flop,
whose clock arrives at 277 ps at SS, while ``scan_out``'s budget counts
from ``clk``'s mean arrival (444 ps at the reference pin); func mode, in
which the flow repairs hold, has no hold check on ``scan_out``. In
lanes-4 the same budget held.

What the next run changes, in the flow: only the first ECO round edits
the clock, the second repairs the data against the clock as routed; each
ECO route keeps the wires of the clock nets that it does not route again;
and the ECO's sessions give ``scan_out`` shift mode's hold budget.

Trial: a second round on the data alone
---------------------------------------

A trial in a build folder of its own ran the second round again on the
first round's routed database and extraction, with the flow of commit
37c8dff but without its ``scan_out`` budget, at eight threads: no trim and
no clock-driver resize, the slew-driver resize kept off clock nets, and
the route keeping the wires of every clock net that it did not route
again. The repair (19 minutes):

.. code-block:: text

   eco clk trim: none, the round repairs the data paths alone (eco_clock_rounds)
   repaired: SS setup worst 3.5 ps
   repaired: SS hold worst 7.3 ps
   repaired: FF hold worst 5.0 ps
   repaired: 13 slew and 0 capacitance violations
   eco: cells new 187 resized 7 moved 0, 0 cells beside them, 386 nets routed again

The first route attempt stopped at a register-file flop's scan input
without access point (DRT-1231); the second, with 3,611 clock nets keeping
their wires, ended clean after 7 passes (2,008 204 114 17 4 4 0) and read
on its extraction:

.. code-block:: text

   after eco: SS setup worst -74.7 ps
   after eco: SS hold worst 7.3 ps
   after eco: FF hold worst 4.2 ps
   after eco: 21 slew and 0 capacitance violations

Hold held through the route, and the leaf net of word 40 in lane 0's
register file kept the first round's wire (68 um, 43 vias). Setup missed
on 4 endpoints (-74.7, -12.3, -2.3 and -0.6 ps), all a lane's operand
select into the result store: the worst runs through ``wire26894``, a
BUFx16f repeater that the round's design repair added, with 18 loads and
57.6 fF, where the far load's gate reads 232.8 ps. The slew misses are the
same long nets as before (``net24716`` 365.1 ps, the register-file flop
output 369.2 ps) and the loads of that repeater. A third round, which
repairs what the second round's route leaves, follows in the flow.

A repair session with the ``scan_out`` budget on the same database timed
``scan_out[5]`` at -34.4 ps at SS on the first round's extraction (the
session without it read -16.4 ps as its worst hold) and its hold repair
met it on the estimates with two more hold buffers (145 in place of 143).

Trial: trunk guides on the trunk layers
---------------------------------------

The trunk nets' low wire on the final database is mostly long runs: of
its 2,150.58 um, shapes over 2 um long carry about 1,500 um, nearly all
M4 runs of the lane register files' word clocks from the word gate to its
first buffer (up to 34.8 um), while 1,238 shapes of at most 1 um carry
320 um (a histogram of the shapes outside the pins' 1 um margin). The
global route gave 111 trunk nets guides on M2 to M4 outside the gcells of
their pins (0.57 um square), and the detailed router follows its guides.

``lift_trunk_guides`` (``flow/trunk_guides.tcl``, commit d028e70) moves
each such gcell box to the lowest trunk layer of its direction (M2 and M4
to M6, M1 and M3 to M5) and gives each pin gcell a via stack to M6. On
lanes-5's global-route database, with every other net's guides cleared,
it moved 2,883 gcell boxes of 111 nets, and the detailed router routed the
1,245 trunk nets alone in six passes (880 38 8 1 1 0) at four threads.
The conformance report on that database:

.. code-block:: text

   FAIL 312 clock trunk nets with 548.29 um of wire and 965 via landings below M5 beyond pin access

against 290 nets and 2,014.52 um when the trunk nets were routed alone on
the guides of a global route of their own. What is left is short: 401 of
the 574 shapes are at most 1 um long, the longest two are M3 runs of
12.2 and 11.9 um in lane 1's register file, and most shapes of 2 to 8 um
are M4 runs in the rows where a lane register file's word-tree buffers
gather (y 36.0, 75.0, 95.4 and 129.8 um); that M5 and M6 are full there is
a reading, not measured. The detailed
route and each ECO route now take the moved guides; spreading those
buffers is the next step for the trunk item.

