lanes-3: the lanes-2 design from a clean build, routed to the end of the router's schedule
==========================================================================================

Run lanes-2 ended its global route without overflow, but its detailed route
was still in its second pass when its session ended, and its database was
lost with the machine. This run rebuilt the same design from a clean build
folder with ``make`` at commit 193f5ab and 8 threads, through the router's
full schedule, to judge the routed tile and to give the new ECO stage its
first routed database.

Up to global route every figure equals lanes-2's, since the stages repeat
exactly at a fixed thread count: ``clk`` spread 51.7 ps at SS and 40.7 ps at
FF after the tree, 61.4 ps and 46.1 ps on global-route parasitics, 32 clock
pins over 60 ps (worst 66.3 ps), and -39.6 ps of setup at SS and -9.0 ps of
hold at FF at the end of the global-route stage, with 39 scan inputs given a
delay cell.

Stage keys
----------

While global placement ran, a ``make -n`` with the default thread count in
the same build folder wrote that count into the keys of global placement and
the stages below it, and the placement stage then kept that key as the one
it was made with. The next ``make`` would have placed the tile again. The
stage had run with 8 threads (its command line in the make log), so the
kept keys were set back to the keys of this run. A key written by another
make while a stage runs is still taken as that stage's key. This is a
weakness of the keying that stays open.

Setup on global-route parasitics
--------------------------------

The 49 setup misses at SS lie in the lanes' FMA, from the aligned addend
into the incremented sum of the compound adder. The worst, read in a
session of its own on the global-route stage's database:

.. code-block:: text

   Startpoint: gen_lane[2].u_lane.u_fma.addend_2[2]$_DFF_P_
   Endpoint: gen_lane[2].u_lane.u_fma.sum_plus_one_3[74]$_DFF_P_
        2    1.5   25.3   42.3  674.6 v _112066_/Y (OR5x1_ASAP7_75t_SL)
        ...
        4    3.2   41.5   54.1 1488.6 v _112355_/Y (OR5x1_ASAP7_75t_SL)
        1    0.8   16.7   34.1 1561.6 ^ _112357_/Y (XOR2x2_ASAP7_75t_SL)
                                1561.7   data arrival time
                                1513.9   data required time
                                 -47.8   slack (VIOLATED)

The data path is 1,082 ps through 26 gates, all SLVT, with small loads, so
it is logic depth rather than wire. The RTL is a Sklansky prefix adder of
seven levels, and synthesis mapped its carry into a chain of OR5, OA211 and
OA31 gates. The fix belongs in synthesis and is not made in this run.

The 43 hold misses at FF are a few picoseconds each, the worst -9.3 ps from
the AXI slave's write data (``ctl_clk``) into the host port's bank write
data (``clk``), then the command inputs into the ingress.

Detailed route
--------------

The router's full schedule ran on 8 threads from 08:46 and ended after its
tenth pass with no violation, no unrouted net and no FIXED wire, in 1 hour
49 minutes at a peak of 21.7 GB. The routed wire is 1,311,174 um (M2
216,135, M3 375,820, M4 260,138, M5 170,433, M6 245,810, M7 42,836) with
1,418,392 vias. The first pass left the same 59,591
violations as on lanes-2, which shows that the route repeats exactly.

.. list-table:: Detailed route, violations after each pass (router's count)
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 0
     - 59,591
     - 35 min 15 s
   * - 1
     - 13,994
     - 32 min 52 s
   * - 2
     - 12,723
     - 25 min 15 s
   * - 3
     - 952
     - 10 min 13 s
   * - 4
     - 193
     - 2 min 27 s
   * - 5
     - 20
     - 47 s
   * - 6
     - 5
     - 55 s
   * - 7
     - 4
     - 13 s
   * - 8
     - 4
     - 12 s
   * - 9
     - 0
     - 1 min 2 s

The marker file of each pass from the second on was kept. After pass 1 the
13,994 markers were end-of-line keep-out (6,406, of which 4,248 on M2),
metal spacing (2,464, 1,458 on M3), shorts (1,899) and end-of-line spacing
(1,550). They were spread over the west half of the bank field and the
front end (x 75 to 175 um) at up to a few tens a 5 um bin, with no hot
spot, so the run was left to go on. The end-of-line keep-out markers of the
first pass on M2 were the router's first attempt, not a fault of the
placement.

ECO stage
---------

The ECO stage (``flow/eco.tcl``) ran for the first time on this database.
Extraction with the kit's rules, in a session of its own, gave the routed
tile before any repair:

.. code-block:: text

   routed: SS setup worst -75.9 ps
   routed: SS hold worst -8.4 ps
   routed: FF setup worst 280.7 ps
   routed: FF hold worst -15.0 ps
   tns max -665.0
   routed: 115 slew and 0 capacitance violations

Setup is 36 ps worse than on global-route parasitics, not better as the
platform's experience suggests. The first attempt stopped at EST-0104 in
``repair_design``, since nine register-file clock buffers had been resized
by ``swapMaster`` after the extracted parasitics were read. The clock
drivers are now resized last and through the timer. The second attempt
stopped at RSZ-0074 in ``repair_design``:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place11428/Y' and net 'net11428' at grid (244245, 120555): found route to 3 pins, expected 7

The session's global route had reached only 3 of that net's 7 pins. In a
third attempt each repair reported such a stop and the stage went on: setup
repair stopped the same way at a lane's operand select, hold repair at a
5 ps margin took 1,430 endpoints and added 1,540 cells with the 126 scan
input delay cells, and the nine clock drivers were resized. The global
route of the 3,097 changed nets then ended with congestion (GRT-0116), and
its log showed the cause of both stops:

.. code-block:: text

   [WARNING GRT-0304] Fail to restore routing segments from guides for net _060187_. The following pins are not covered: eco_hold_pin_1027003/A .

On a routed database the global router restores its routes from the guides
that the global-route stage saved, rather than routing, and those guides no
longer cover every pin once cells have been added. The stage is therefore
off (``eco_repair`` 0) and passes the routed database on unchanged, so the
sign-off run below judges the routed tile as the router left it. An ECO
that routes the changed nets on guides of their own, or reaches repair
through another way of estimating, is open.

Routed timing and skew
----------------------

On the routed database with the extraction above, read in a session of its
own, 33 endpoints miss setup at SS. 19 of them run from a lane's operand
select (``gen_lane[*].u_lane.select_a``) into the store's write data,
across the bank field: the select flop drives 17.4 fF with
224 ps of slew, and three AND5x1 gates drive 6 to 9 fF each with up to
149 ps. These are wire and drive, which repair would size and buffer. Seven are
the FMA adder paths above, and the rest lie in the load unit's next-channel
buffer. At FF 256 endpoints miss hold: 102
``fab_in`` inputs into the first fabric stage, 79 register-file scan
inputs, 19 command inputs and a few others.

The core skew script on the routed database (``make skew``):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` skew
     - latency
   * - SS
     - 79.5 ps
     - 449.6 to 529.1 ps
   * - TT
     - 58.4 ps
     - 337.7 to 396.1 ps
   * - FF
     - 47.8 ps
     - 272.6 to 320.4 ps

Each is within the 80 ps of the specification, at SS by 0.5 ps. The
earliest sink is a read register of parameter bank 2, the latest a word of
lane 2's register file. On release-5 the routed skew was 355.5 ps at SS.

Final database, views and the project's checks
-----------------------------------------------

``make signoff SIGNOFF_FLAGS="-j 12 --record"`` on 8 threads built the final
database from the unchanged routed one, its GDS, and the views in 16
minutes. The abstract is 6.2 MB: on M6 it holds 20,082 obstructions from
74,232 shapes of the tile and 512 pin shapes, on M7 5,128 from 15,855, with
the 635 and 1,253 reserved tracks kept open. The project's checks beside
the sign-off command:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - fabric crossing on the final netlist
     - passed: 300 cycles checked in reset, 1,004 out of reset, 44 ID reads
   * - four-state reset simulation
     - passed
   * - conformance of the final database
     - failed on the trunk layers only: 426 of 1,266 clock trunk nets have
       2,374.89 um of wire and 2,193 via landings below M5 beyond pin
       access (release-5: 424 nets, 933.7 um); SLVT 6.8% of 96,810 cells,
       padding, reserved tracks and supply layers passed
   * - abstract and netlist views
     - failed: 0.148 um2 of the tile's own M6 shapes and 0.001 um2 of M7
       lie outside the abstract's obstructions and pins; every pin, the
       outline and the netlist passed, and the obstructions cover 15.2% of
       M6 and none of its reserved track length
   * - Liberty views against flat timing
     - failed at SS: 4,922 of 5,340 values differ by more than 3 ps, worst
       -99.5 ps on the output transition of ``prs_data[79]``; setup and
       hold constraints lie 25 to 42 ps under flat timing, and the early
       clock-to-output 60 to 74 ps over it, since the timing model leaves
       out the 5% derates and has one value for early and late
   * - scan shift on the final database
     - passed: 8 chains of 2,522 flops, 20,178 in all, 2,780 cycles
   * - core skew on the final database
     - passed at SS, TT and FF, as on the routed one above

Sign-off
--------

``signoff run`` (signoff 1.6d) with ``-j 12``, from 11:43 to 12:39:

.. code-block:: text

   SIGNOFF FAIL hms_tile (not signed off): 21 passed; failed: rtl, routing, drc, lvs, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lvs, drc, routing
     - every item passed but the pending row, under which nothing failed
       any more: no short or open in the GDS, no DRC marker beyond the 15
       rule classes that stock blocks break too (51,762 markers in those,
       on 113 of the 561 windows), no routing rule item. The rows are
       removed. On release-5 these were 2,270 shorts, 20 rule groups and
       39 routing items.
   * - clocks
     - clock slew 64.9 ps at TT at four clock pins of lane 0's register
       file word 13 (60 ps allowed); the port-skew row is removed, since
       port skew passed
   * - rtl
     - 7 of 20,199 registers' next states differ from the RTL
       (``u_chan_seq.converged[0]`` and ``[2]``, ``failed[0]`` and ``[2]``,
       ``u_chan_store.converged`` and two more), and 6 RTL registers of
       ``u_cond_unit.u_rsqrt.partial_sum`` have no partner; not traced.
       The macro-input row is removed, since nothing fails under it
   * - slack (open)
     - setup -75.9 ps at SS, 33 endpoints; hold in func mode -6.4 ps at
       SS, -8.8 ps at TT and -13.1 ps at FF (225 endpoints), worst
       ``fab_in[226]``; in shift mode -44.2 ps at SS from ``scan_in[5]``
       into ``u_ctl_reset_in_core.stage``
   * - electrical (open)
     - slew over 320 ps at 115 pins at SS and 33 at TT and FF, worst
       7.476 ns at ``_117155_/A``, not traced
   * - ir
     - passed: VDD 1.94%, VSS 2.12% (at most 2.5%)
   * - power
     - passed: 41.3 mW on the workload
   * - the rest
     - passed: lock, size, structure, placement, design, bench, grid,
       coverage, crossings, equiv, parasitics, corners, macros, gatesim,
       mutants, exceptions, constrained, sdc, goals

The figures are in ``runs/signoff.csv``.

What was not done
-----------------

The 7.476 ns slew was traced after the run: one TIEHIx1 cell
(``_073597_``) drives the constant net
``gen_side[0].gen_cmd[0].u_cmd_lane.select_valid`` to 272 loads, 256 of
them the write-mask pins of the command banks and 16 AND2 gates spread
over the die, 1.38 pF in all. The tie cells' fan-out was never split after
placement; that repair, and why synthesis kept the AND gates on a constant,
are open.

The ECO stage, which is meant to repair the setup, hold, slew and clock
slew misses above, is off until it can route its changed nets. The 7
differing registers and the trunk wire below M5 were not traced. Synthesis with ``dc2 -l``, which shortens the FMA adder's carry,
was measured at synthesis only and was not part of this run.
