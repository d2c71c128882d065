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
repair at the same 5 ps margin inserted 6,944 buffers here against 12 in
lanes-3, whose repair ended early with setup missed; the tile has 96,107
cells after the tree.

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
for the changed nets. The first route stopped at 90% of its first pass
with

.. code-block:: text

   [ERROR DRT-1231] Pin gen_lane\[1\].u_lane.u_rf.g_word\[62\].value\[2\]$_DFF_P_/SE does not have access point

again a register-file flop's scan enable on an unchanged net, as in the
trials of eco-1. The stage removed that net's wires and started its second
route, whose first pass ended without a stop and with 10,323 violations.
It was in its second pass when this record was written, so the repaired
tile has no extracted figure yet. Every such stop costs most of a
first pass (about 13 minutes here); a way to find these pins before the
route is open.

What was not done
-----------------

* The end of the ECO stage, the final database, the views and sign-off of this run.
* The stage scripts are read by OpenROAD as the session goes, so a script
  edited while its stage runs can change that run. No script of a running
  stage was edited in this run; a Liberty view session on lanes-3's
  database was run again after such an edit.
* The lane controller's one-bit unpacked arrays ``pipe_valid`` and
  ``pipe_rcp`` are named by synthesis from their last element, as
  ``converged`` was. The register comparison pairs them correctly, since
  their elements are alike, but packing them would remove the risk.
