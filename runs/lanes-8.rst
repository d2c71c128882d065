lanes-8: the present RTL laid out from synthesis
================================================

Run lanes-8 lays out the RTL of commit df9c56e, whose host port holds
compliance accesses off while the front end works on a channel, from
synthesis on with the flow of lanes-7 (commits 888bd0c and 0f5e7d7):
trunk guides lifted and widened, the ECO's slew split, 10 ps setup
margin, incremental global route on infinite capacity and clock wires
kept across it. It runs in a clone of the repository at eight threads
(``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --record"``), started at
12:53 on 2026-12-27.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
     - lanes-5 (RTL before df9c56e)
   * - synthesis
     - 12:55
     - 82,824 cells
     - 82,875 (lanes-4's netlist)
   * - floorplan
     - 12:58
     - 52.1% in the fixed core of 316.44 by 158.22 um
     - the same
   * - global placement, stitching, detailed placement
     - 13:19
     - 84,584 cells after the placement's repair
     -
   * - clock trees
     - 13:33
     - 94 trim buffers (spread 97.6 to 52.6 ps at SS), 7,891 hold
       buffers, 51 clock drivers resized; clock routes 52.7 ps spread at
       SS, 74 pins over 60 ps of slew (worst 98.5 ps)
     - 48 trim buffers, 4,048 hold buffers, 40 drivers resized, 60.7 ps
   * - global route
     - 13:42
     - 0 overflow after four extra passes; clk spread 65.6 ps at SS and
       41.7 ps at FF; setup +15.3 ps at SS, hold -6.6 ps at FF; 10 clock
       pins over 60 ps (worst 64.0 ps)
     - 0 after ten extra passes; 71.1 ps; +15.7 ps; -9.2 ps

The cut budget (``make cuts``) reads 42.8% at the worst cut of this
floorplan, and 66.5% on the four-thread global placement of ``make
ci-flow``, against 41.2% and 62.2% on lanes-2.

Detailed route
--------------

The detailed route started at 13:42 and counted, pass by pass,

.. code-block:: text

   58,476  13,849  11,864  533  56  18  18  0

ending with no violation after 8 passes at 14:43 (lanes-7: 10 passes,
60,598 after the first). The conformance script on this database
(``scripts/conformance.tcl`` with ``STAGE=routed``, four threads) passes
every item but the trunk layers:

.. code-block:: text

   FAIL 236 clock trunk nets with 177.47 um of wire and 769 via landings below M5 beyond pin access (pin access 1913.40 um, 33008 landings)

against 262 nets and 241.97 um on lanes-7's detailed route.

ECO
---

On the detailed route's extraction, before the ECO:

.. code-block:: text

   routed: SS setup worst -15.5 ps
   routed: SS hold worst -94.3 ps
   routed: FF hold worst -71.2 ps
   routed: 64 slew and 0 capacitance violations
   clk spread at SS before trim round 0: 76.5 ps

(lanes-7's route of lanes-5's tree: -51.7, -17.0 and -24.7 ps, 153 slew
violations, 78.0 ps). The first round's repair (14:45 to 14:52):

.. code-block:: text

   eco clk trim: 4 buffers
   eco_hold_pin: 413 scan inputs given a delay cell
   [INFO RSZ-0032] Inserted 1303 hold buffers.
   repaired: SS setup worst 10.9 ps
   repaired: SS hold worst 13.1 ps
   repaired: FF hold worst 4.2 ps
   repaired: 0 slew and 0 capacitance violations
   eco: cells new 1878 resized 69 moved 0, 0 cells beside them, 3857 nets routed again
   eco: 3615 clock nets not routed again kept their wires across the incremental global route
   eco: 1 more nets lost their wires to the incremental global route, 3858 nets to route

Its first route attempt stopped at 10% of the first pass (14:59) at a
pin without access point, on a net that the round had not changed:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_lane\[2\].u_lane.u_rf.g_word\[89\].value\[15\]$_DFF_P_/SE does not have access point

and the second attempt started at once with that net's wire taken. The
stopped flop's SE net (``net17665``, 63 pins) is not among the round's
nets, the flop's neighbours within 1 um are the same cells at the same
places as on the detailed route, and the nearest of the round's 1,878
new and 69 resized cells lies 5.3 um away (a probe comparing the two
databases' instances). The attempt's own pin access counted no pin
without an access point (``#stdCellPinNoAp = 0`` of 382,768). The stops
therefore do not need a new cell beside the pin, as lanes-7's records
suggested, and their cause is still not traced.

The second attempt (15:00 to 15:30) ended clean after 8 passes:

.. code-block:: text

   9,764  805  558  59  6  3  3  0

   after eco: SS setup worst -6.1 ps
   after eco: SS hold worst -18.0 ps
   after eco: FF hold worst -26.7 ps
   after eco: 3 slew and 0 capacitance violations

on its own extraction (lanes-7's first round: -20.9, +6.9 and -5.8 ps,
27 slew violations), for the next rounds to repair. The second round
(``13_eco``) started at 15:31.

The second round's repair (15:31 to 15:38) left the clock alone:

.. code-block:: text

   eco_hold_pin: 36 scan inputs given a delay cell
   [INFO RSZ-0032] Inserted 62 hold buffers.
   repaired: SS setup worst 12.0 ps
   repaired: SS hold worst 7.5 ps
   repaired: FF hold worst 5.0 ps
   repaired: 0 slew and 0 capacitance violations
   eco: cells new 216 resized 4 moved 0, 0 cells beside them, 426 nets routed again
   eco: 3643 clock nets not routed again kept their wires across the incremental global route
   eco: 1 more nets lost their wires to the incremental global route, 427 nets to route

Its route ended clean in its first attempt after 6 passes (1,404 78 38
3 3 0), and on its own extraction:

.. code-block:: text

   after eco: SS setup worst -4.3 ps
   after eco: SS hold worst 6.8 ps
   after eco: FF hold worst 4.1 ps
   after eco: 1 slew and 0 capacitance violations

The worst slew is 342.0 ps at ``_135456_/Y`` against 320 ps. The third
round (``14_eco``) started at 15:48.

The third round's repair resized 16 cells and added none (46 nets routed
again, 47 with the one that lost its wire). Its route ended clean in its
first attempt after 6 passes (244 5 2 1 1 0), and on its own extraction:

.. code-block:: text

   after eco: SS setup worst 12.0 ps
   after eco: SS hold worst 6.8 ps
   after eco: FF hold worst 4.1 ps
   after eco: 0 slew and 0 capacitance violations

with the worst slew at 319.6 ps against 320 ps (``_135427_/Y``). The
three rounds and the final database took 1 h 28 min from the detailed
route's end (14:43 to 16:11).

Sign-off
--------

The final database, GDS and views were written by 16:40 and the
sign-off ran from about 16:43 to 17:11 (``signoff run -j 12 --record``,
with the project's checks beside it), after the clone was brought to
commit 884438a, so that it ran the present bench (``curve_rewrite``
among its runs) and pending rows. Excerpts are in ``runs/lanes-8/``:
the summary of the sign-off's report (``signoff.txt``), its worst paths
(``worst_paths.txt``) and the conformance report (``conformance.txt``).

The verdict is SIGNOFF FAIL, 24 checks passed. ``slack`` and
``electrical`` failed only because nothing failed under the pending rows
for setup and slew any more, and ``clocks`` stayed open on its clock slew
row:

.. code-block:: text

   fail pending/setup/func/SS: nothing fails under the pending row hms_tile:slack:setup/func/SS: remove the row
   fail pending/slew/*: nothing fails under the pending row hms_tile:electrical:slew/*: remove the row
   fail slew/func/TT: 86.496 ps (at most 60), gen_lane[0].u_lane.u_rf.g_word[22].value[17]$_DFF_P_/CLK; 21 of 20181 pins over
   fail slew/shift/TT: 86.496 ps (at most 60), gen_lane[0].u_lane.u_rf.g_word[22].value[17]$_DFF_P_/CLK; 21 of 20181 pins over

Both rows are removed from the pending list, and the clock slew row
names lanes-8's miss. With those rows, ``signoff run --only
slack,electrical,clocks`` on the same database (its own output folder,
17:13 to 17:33) gave ``slack`` PASS (36 of 36), ``electrical`` PASS (13
of 13) and ``clocks`` OPEN on the clock slew row alone.

.. list-table:: lanes-6 and lanes-8 at sign-off
   :header-rows: 1

   * - item
     - lanes-6 (RTL before df9c56e)
     - lanes-8
   * - setup at SS, worst
     - -1.9 ps (1 endpoint)
     - +12.0 ps
   * - hold, worst
     - +4.6 ps
     - +2.2 ps (FF, a scan input)
   * - slew over the limit
     - 14 pins at SS, worst 381.5 ps
     - none
   * - clock slew over 60 ps at TT
     - 20 pins, worst 152.2 ps
     - 21 pins, worst 86.5 ps
   * - core skew at SS / TT / FF
     - 84.0 / 75.8 / 71.7 ps
     - 80.3 / 72.6 / 68.6 ps
   * - trunk nets below M5 beyond pin access
     - 381 nets, 1,966.05 um
     - 242 nets, 207.13 um
   * - IR drop VDD / VSS
     - 1.94% / 2.19%
     - 2.14% / 2.20%
   * - power on the workload
     - 41.19 mW
     - 41.45 mW

``routing``, ``drc``, ``lvs``, ``ir``, ``power``, ``gatesim`` (eleven
bench runs on the synthesis and final netlists), ``equiv``, ``rtl``,
``mutants``, ``coverage`` and the rest passed. Of the project's checks,
scan shift through the eight chains, the reset X-check, the fabric
crossing on the final netlist and the abstract, netlist and Liberty view
checks passed; core skew failed at SS by 0.3 ps (earliest sink
``u_host_port.cmp_bank_wdata[26]``, latest on lane 0's register-file
word 22, the leaf net of the clock slew miss) and conformance failed on
the trunk layers alone.

Word 22's leaf net (``clknet_2_2__leaf_...g_word[22].gclk``) drives 7
register clock pins spread over 29 by 44 um. The first ECO round resized
its driver from ``BUFx16f`` to ``BUFx24`` among the clock drivers of pins
over 50 ps, which moved the driver by 1.6 um, and the round routed the
net again: 99.3 um on the detailed route, 116.1 um after the round and on
the final database (a probe reading both databases). The ECO judges clock
pins at SS and FF only, and the TT clock slew check is the sign-off's.
Why the larger driver and the new route leave the slew above 60 ps at TT
is not traced, nor are the other 20 pins over the limit read one by one.
