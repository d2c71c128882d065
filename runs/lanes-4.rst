lanes-4: the misses of lanes-3 fixed at their stages, and the ECO stage on
===========================================================================

Run lanes-4 rebuilds the tile from synthesis with ``make route THREADS=8``
in a clean build folder, with the changes that the sign-off of lanes-3
asked for:

* synthesis keeps ABC's logic levels (``dc2 -l``), so the FMA's carry is
  no longer a 26-gate chain;
* the sequencer's one-bit ``converged`` and ``failed`` flags are packed
  vectors, and the reciprocal square root no longer registers the bits
  that synthesis removed, so the sign-off register comparison can pair
  every register (see below);
* after placement every load of a constant gets a tie cell of its own;
* func mode gives the scan inputs shift mode's hold budget in place of a
  hold false path, so the flow's hold repair meets shift-mode hold;
* the tree stage resizes the driver of every clock pin over 50 ps on the
  clock routes;
* setup repair on global routes keeps a 15 ps margin;
* the ECO stage repairs the routed tile (see eco-1).

Tries that were stopped
-----------------------

The run was restarted four times before it got past the tree:

* Twice in placement, once for the RTL change above and once because
  OpenSTA has no ``reset_path`` to lift the func SDC's hold false path on
  the scan inputs in the flow's sessions. The func SDC now gives those
  inputs a budget itself.
* With a hold margin of 15 ps in the tree stage, repair found 13,929
  endpoints, nearly every scan input among them, and inserted 13,681 hold
  buffers. The margin is 5 ps again, and routed misses are left to the ECO
  stage.
* A second global route of the clock nets in the tree stage, to read the
  tree after the clock drivers were resized, crashed in the router's net
  setup (signal 11 in ``grt::GlobalRouter::findNets``). The global-route
  stage reads the tree instead.

Synthesis to the tree
---------------------

Synthesis gave 82,875 cells (24,403 um2). Placement split the two tie
cells' fan-out into 368 TIEHI and 32 TIELO cells. The tree stage:

.. code-block:: text

   clk spread at SS before trim round 0: 66.4 ps
   clk trim: 11 buffers
   ctl_clk delay: 10 buffers of 23.1 ps, 3.1 ps before clk at SS, was 225.4 ps
   [INFO RSZ-0046] Found 7031 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6944 hold buffers.
   slack SS  clk       setup 6.3 ps  hold 15.3 ps
   slack FF  clk       setup 280.6 ps  hold 1.7 ps
   clock routes: clk      SS  spread  55.0 ps, latency 371.9 to 426.8 ps
   clock routes: clk      FF  spread  37.8 ps, latency 224.1 to 261.9 ps
   clock routes: clock pin slew worst 56.8 ps, 0 pins over 60 ps
   clock drivers resized above 50 ps: 25

Setup at SS is met after the tree for the first time (+6.3 ps, against
-24.4 ps in lanes-3), which we attribute to the synthesis change. Hold
repair at the same 5 ps margin inserted 6,944 buffers in one pass. The
12 that lanes-3's log reports (RSZ-0032) count only the last of its
repair's passes: the log's buffer column starts again from zero 13 times,
and its passes add up to 6,401 buffers, 2.4% of area against 2.6% here.
The tile has 96,107 cells after the tree.

Global route
------------

The global router removed its first overflow in six extra passes and ended
with none on any layer (two passes in lanes-3), with M6 at 37.1% and M2 at
42.8% of their resources. On global-route parasitics, before repair:

.. code-block:: text

   global route: clk      SS  spread  54.9 ps, latency 373.3 to 428.2 ps
   global route: clk      FF  spread  39.1 ps, latency 226.8 to 265.9 ps
   global route: clock pin slew worst 66.8 ps, 15 pins over 60 ps

The 15 pins lie on two lane-2 register-file word clocks and the reciprocal
square root's hold clock (32 pins and 66.3 ps in lanes-3). At the end of
the stage, after repair and with 54 scan inputs given a delay cell:

.. code-block:: text

   slack SS  clk       setup 15.3 ps  hold -5.7 ps
   slack SS  fab_clk   setup 157.4 ps  hold 2.8 ps
   slack FF  clk       setup 279.4 ps  hold -17.3 ps
   slack FF  fab_clk   setup 333.8 ps  hold -9.1 ps

Setup is met on global routes with its 15 ps margin (-39.6 ps in lanes-3).
Hold is left to the ECO stage, as global-route hold repair stays off.

Detailed route
--------------

The router's full schedule on 8 threads counted, pass by pass:

.. code-block:: text

   59,205  13,943  12,624  797  148  51  31  25  25  11
   11  3  3  2  2  2  1  1  1  0

and ended with no violation after 20 passes in 1 h 57 min (21.7 GB at its
peak), with 1,296,840 um of wire and 1,414,946 vias. Lanes-3 took ten
passes. The 25 markers of the eighth and ninth passes were 11 shorts, 12
metal spacing and 2 end-of-line markers, 20 of them in one spot at
x = 89 um, y = 12 to 15 um, on M4 and M6 beside a compliance bank's pins
at the south edge, where signal wires met the VDD straps. The router
cleared them in the later passes.

Routed timing
-------------

The ECO stage reads the routed tile with the kit's extraction, in a session
of its own, before any repair:

.. code-block:: text

   routed: SS setup worst -17.6 ps
   routed: SS hold worst -18.0 ps
   routed: FF hold worst -20.5 ps
   tns max -19.9
   routed: 71 slew and 0 capacitance violations
   _135506_/Y                            320.00  364.81  -44.81 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - routed, own extraction
     - lanes-3
     - lanes-4
   * - setup at SS, worst and total
     - -75.9 ps, -665 ps
     - -17.6 ps, -19.9 ps
   * - hold at SS and FF
     - -60.3 ps and -43.1 ps (with the scan inputs' budget, see eco-1)
     - -18.0 ps and -20.5 ps
   * - pins over the slew limit, worst slew
     - 115, 7.476 ns
     - 71, 364.8 ps

ECO stage
---------

The ECO stage (``make eco THREADS=8``) repaired the routed tile on its
extraction, with placement estimates for the nets it changed:

.. code-block:: text

   eco_hold_pin: 156 scan inputs given a delay cell
   [INFO RSZ-0032] Inserted 1269 hold buffers.
   clock drivers resized above 56 ps: 6
   repaired: SS setup worst 1.1 ps
   repaired: SS hold worst 10.4 ps
   repaired: FF hold worst 2.8 ps
   repaired: 49 slew and 0 capacitance violations
   eco: cells new 1439 resized 7 moved 0, 0 cells beside them, 2882 nets routed again

Legalization moved no unchanged cell, and the incremental global route of
the 2,882 changed nets reported no congestion. These figures are estimates
for the changed nets. The session ended at the stop between sessions, in
its second route; the next session ran ``make eco THREADS=8`` again from
the routed database (20:00 to 21:36), which repeated the repair to the
figure above and stopped at the same pin:

.. code-block:: text

   eco route attempt 1: gen_lane\[1\].u_lane.u_rf.g_word\[62\].value\[2\]$_DFF_P_/SE without access point, net17557 routed again
   eco route attempt 2: gen_lane\[0\].u_lane.u_rf.g_word\[18\].value\[21\]$_DFF_P_/SI without access point, net18570 routed again
   eco route: 4886 violations after 3 attempts

Both pins are register-file flops' scan pins on unchanged nets, in rows
beside new hold cells. The first attempt stopped in its first pass, the
second in its third pass (10,323 and 5,072 violations after its first
two), and the third ran the router's 64 passes:

.. code-block:: text

   10,856  5,601  5,347  4,943  4,898  4,892  4,892  4,890  4,890  4,890
   4,886 from the eleventh pass to the 64th

The count stalled from the eleventh pass, and 4,886 is also the count at
which the second attempt stopped. ``drt::check_drc`` in a new session
(``-output_file``, 8 threads) reads 667 violations on the written ECO
database and 689 on the routed database of the detailed-route stage,
whose router had reported none; the two lists hold the same classes
(end-of-line keep-out on M2 to M5, corner and metal spacing on M2 and
M3) and nets. Of the 4,886, about 4,200 are not in the written database,
which points to state that the stopped attempts left in the router's
session; the ECO database is then no worse than the routed one by this
check, and sign-off's ``routing``, ``drc`` and ``lvs`` judge it. A route
attempt in a session of its own would count only what is written.

On the ECO's own extraction after its route:

.. code-block:: text

   after eco: SS setup worst -5.3 ps
   after eco: SS hold worst 9.5 ps
   after eco: FF hold worst 1.6 ps
   tns max -5.3
   after eco: 51 slew and 0 capacitance violations

Setup at SS went from -17.6 to -5.3 ps (one endpoint, TNS -5.3 ps) and
hold is met at both corners, but slew stays over the limit at 51 pins.
Design repair in the ECO estimates each net from placement: the worst, a
BUFx2 that drives one write-mask bit to four state banks 125 um apart,
reads 364.8 ps on the extraction and 300.4 ps on the estimate, so repair
took it as met. A session on the routed database with a 20% slew margin
on repair inserted 89 buffers in 72 nets, yet the session's report still
read 50 pins over, the worst unchanged at 364.8 ps; why is not traced,
and the margin's effect needs a route.

Sign-off
--------

``make -j3 views THREADS=8`` and ``make signoff THREADS=8 SIGNOFF_FLAGS="-j
12 --record"`` ran on the ECO database (21:50 to 23:13), flow of commit
3624449:

.. code-block:: text

   SIGNOFF FAIL hms_tile (not signed off): 23 passed; failed: rtl, slack, goals; open: clocks, electrical
   fail setup/func/SS: -0.005334 ns, gen_lane[0].u_lane.select_a[13]$_DFF_P_/QN to u_chan_store.st_wr_data[57]$_DFF_P_/D; 1 of 42729 endpoints miss
   fail slew/func/SS: 51 pins over; worst _135506_/Y 0.3648 ns (at most 0.32)
   fail slew/func/TT: 79.858 ps (at most 60), gen_lane[2].u_lane.u_rf.g_word[63].value[21]$_DFF_P_/CLK; 6 of 20181 pins over
   fail die_area_um2: 52311 (at most 52140)
   FAIL clk SS: skew 81.7 ps over 19604 sinks (32 macro pins), latency 398.9 to 480.6 ps, at most 80 ps

``rtl`` and ``slack`` failed only on pending rows under which nothing
failed any more (the register comparison, and hold, worst +1.6 ps at FF),
and those rows are removed. ``lvs``, ``drc`` and ``routing`` passed on the
ECO's route, ``ir`` read 2.43% on VDD and 2.17% on VSS, ``power`` 40.96 mW,
and the project's scan shift, reset simulation, fabric crossing, abstract,
netlist and Liberty view checks passed. Skew passed at TT (59.2 ps) and
FF (48.5 ps). The floorplan had sized the core from this run's netlist,
which gave a die of 321.30 by 162.81 um; the flow now keeps the frozen
netlist's core.

.. list-table::
   :header-rows: 1

   * - sign-off
     - lanes-3
     - lanes-4
   * - setup at SS, worst and total
     - -75.9 ps, -665 ps
     - -5.3 ps, -5.3 ps
   * - hold, worst
     - -44.2 ps
     - +1.6 ps
   * - pins over the slew limit at SS
     - 115
     - 51
   * - clock pins over 60 ps at TT
     - 4
     - 6
   * - core skew at SS
     - 79.5 ps
     - 81.7 ps

Second ECO round, trials
------------------------

Two trials ran the second round's scripts on this run's ECO database and
its extraction after the route, in scratch build folders, outside make.
The first had the 20% slew margin and no clock trim (commit 097f006). Its
repair inserted 85 buffers in 71 nets for slew and 61 hold buffers, and
changed 284 nets. Its route, one attempt in a session of its own on 8
threads, counted

.. code-block:: text

   3,128  223  131  7  3  3  0

and ended clean after seven passes in 30 minutes (23.3 GB at its peak).
On its extraction:

.. code-block:: text

   after eco: SS setup worst 0.7 ps
   after eco: SS hold worst -2.2 ps
   after eco: FF hold worst 3.5 ps
   after eco: 50 slew and 0 capacitance violations
   _135506_/Y                            320.00  365.06  -45.06 (VIOLATED)

Setup is met, hold misses by 2.2 ps at SS, and the slew margin did not
reach the write-mask drivers, whose slew is unchanged. The second trial
added the clock trim (commit ab89ace) and ran the repair only: it read a
spread of 76.0 ps at SS, inserted 5 trim buffers, and the later clocks at
those nodes then took 298 scan-input delay cells and 559 hold buffers;
the round changed 947 cells and 1,833 nets. The ECO now also gives the
driver of each pin that stays over the slew limit twice its drive in its
cell family, which the next trial or run shows.

Clock trunk layers
------------------

The conformance report on the routed database (``make conformance
DB=build/flow/11_route_detail.odb``) finds 339 of 1,251 clock trunk nets
with 1,148.04 um of wire and 1,414 via landings below M5 beyond pin access
(426 nets and 2,374.89 um in lanes-3). A copy of the report's trunk item
that lists every such shape, run on the same database, gives 998.9 um of
it on M4, 106.2 um on M3 and 43.0 um on M2; 888 wire shapes, the longest
29.3 um on M4. 276 of the 339 nets are the register files' word clocks:
the net from a word's clock gate to its subtree's first buffer and the net
from that buffer to the leaf buffers. M6 is the only west-east layer among
M5 to M7, and it also carries the fabric and a quarter of reserved tracks.

Two sessions on the same databases, which wrote nothing to the build:

* The global-route stage run again to its end with a count of trunk nets
  whose guides below M5 hold no pin of the net: 65 nets (328 guides,
  600.8 um) after the first global route, and the same 65 after design
  repair, timing repair and the scan-input delay cells. The low guides
  come from the router's first route, not from the repairs; the other 274
  nets leave their guides in the detailed router.
* The tree stage up to the tree, once as in the flow and once with sink
  clusters of 40 over 60 um: the register-file word trees keep their 576
  trunk nets and 27,828 um of trunk half-perimeter (48 um a net, since a
  word's 32 flops lie along the lane's bit slices), while clock pin slew
  rose from 52.4 ps worst to 248 pins over 60 ps. Larger clusters are no
  cure.

The trunk item stays open; the next step is to route the word clocks'
trunks before the signals, or to hold the register-file words' flops
closer together.

What was not done
-----------------

* The stage scripts are read by OpenROAD as the session goes, so a script
  edited while its stage runs can change that run. No script of a running
  stage was edited in this run; a Liberty view session on lanes-3's
  database was run again after such an edit.
* The lane controller's one-bit unpacked arrays ``pipe_valid`` and
  ``pipe_rcp`` are named by synthesis from their last element, as
  ``converged`` was. The register comparison pairs them correctly, since
  their elements are alike, but packing them would remove the risk.
