release-5: the full tile from a clean build to sign-off
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, with 12
threads. Synthesis to the tree ran on commit 6694ab7 (its successor
b1f8879 changed only the detailed router's pass count), global route on
commit c7cbe2e after a first try on b1f8879 was stopped (below), and the
rest on commit c7cbe2e. The stages from synthesis to the tree are those of
release-3 (spread fabric fences, placement density 0.62), and repeated its
tree-stage figures exactly.

Synthesis to the tree
---------------------

Synthesis took under two minutes, the stages to detailed placement 35
minutes, and the tree stage 12 minutes (18:07 to 18:56 on the run's clock).
83,628 cells after synthesis, 88,443 after placement and 96,279 after the
tree and its 7,799 hold cells. On placement estimates after the tree::

    slack SS  clk       setup -8.8 ps  hold 14.7 ps
    slack FF  clk       setup 266.4 ps  hold 2.8 ps
    latency clk      SS  all         19343 sinks, min  357.4, mean  397.4, max  438.3, spread  80.8 ps
    latency clk      FF  all         19343 sinks, min  218.5, mean  241.6, max  259.9, spread  41.4 ps
    latency clk      SS  macros         20 sinks, min  380.5, mean  403.9, max  431.1, spread  50.6 ps
    macro clock slew: 32 pins, worst 53.5 ps, 0 over 60 ps

Global route, first try
-----------------------

The kit's 0.25 adjustment now stands on M2 to M5 only. After 10 extra
passes, in 10 minutes 46 seconds::

    M3             1390012        614980           44.24%             0 /  2 /  2
    M4             1071738        392253           36.60%             1 /  0 /  3
    M5             1153825        391702           33.95%             2 /  1 /  8
    M6             1058565        406744           38.42%            14 /  0 / 1865
    M7             1057536        120697           11.41%             0 /  1 /  6
    Total          6728959       2293725           34.09%            17 /  4 / 1884

against 6,960 with the adjustment on M6 and M7 as well (release-3). The
overflow left lies in one column, x 190 to 210 um, over the whole height of
the core: the congestion report's 28 cells are all there, where the read
buses of the east banks cross west. Setup repair on these routes ended at
-22.6 ps (19 endpoints, TNS -255.8 ps, the FMA's ``sum_plus_one_3``), against
-59.6 ps in release-2.

Hold repair then found 4,303 endpoints below the margin, the worst at
-282.5 ps (TNS -96.1 ns) on a scan input in ``u_chan_seq.g_context[2]``.
After about 3,300 iterations and 77 minutes TNS stood at -4.2 ns and did not
move for the next 700 iterations, while repair went on adding cells; the
worst stayed at -162.2 ps on ``u_chan_seq.g_context[2].pos_value[59]``'s
data input. A data path cannot be 160 ps too fast against a tree that met
hold with 2.8 ps to spare on placement estimates unless the capture clock
arrives late on the routed clock nets, so these misses follow the clock
routes; that was read from the figures, not traced. The stage was stopped.
Hold repair on global-route parasitics is now bounded, and held at zero
iterations for this run: hold stays with the tree stage's repair, and what
the routed parasitics show goes to the sign-off report and pending.

Global route
------------

The second try repeated the first exactly up to setup repair (1,884
overflows, setup -22.6 ps), ran no hold repair, gave 115 scan inputs a delay
cell each, and placed 172,304 fillers; it took 48 minutes. Each incremental
route after a repair ended with congestion (``GRT-0115``); its overflow was
not printed, and the report file of the first route was the only one
written. 96,859 cells. On global-route parasitics::

    slack SS  clk       setup -23.5 ps  hold -238.7 ps
    slack SS  ctl_clk   setup 292.4 ps  hold 23.2 ps
    slack SS  fab_clk   setup 128.0 ps  hold -28.7 ps
    slack FF  clk       setup 274.2 ps  hold -268.9 ps
    slack FF  ctl_clk   setup 377.1 ps  hold 5.5 ps
    slack FF  fab_clk   setup 314.0 ps  hold -37.7 ps
    latency clk      SS  all         19343 sinks, min  390.1, mean  449.5, max  730.5, spread 340.4 ps
    latency clk      FF  all         19343 sinks, min  229.9, mean  279.9, max  544.1, spread 314.3 ps
    latency clk      SS  macros         20 sinks, min  413.4, mean  472.1, max  563.8, spread 150.4 ps
    macro clock slew: 32 pins, worst 54.5 ps, 0 over 60 ps

Setup is the best of any global route so far, but the ``clk`` tree that
spread 80.8 ps on placement estimates spreads 340.4 ps on its routes, with
its latest sinks 280 ps behind the mean. The hold misses most likely lie
where such a late sink captures from an early neighbour; that was not
traced. The tree's nets take the default rule and are routed with the
signals, so where a leaf net meets congestion it can be detoured like any
other net.

Detailed route
--------------

One pass (``droute_passes`` 1), 38 minutes on 12 threads, peak 41.2 GB::

    [INFO DRT-0199]   Number of violations = 91472.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1691      0   1479      0    370      0    157      0
    EOL                  0   4719      0   1816      0   1338      0    293      0    127      0     43
    Metal Spacing       74   2134      0   4389      0   1681      0    639      0    822      0     43
    Recheck             22   6597      0   5211      0   1822      0    593      0    179      0     33
    Short                0   7376    417   3359    106   2862    132   1136     44   1675     35    120
    eolKeepOut           0  22713      0   5640      0   7075      0   1599      0    779      0    132
    route: 52549 violations, 0 unrouted nets, 0 nets with FIXED wires

The first pass on release-2's guides, which had no adjustment, ended with
226,601 and took 55 to 77 minutes: the adjustment on M2 to M5 took 60% of
the violations away and the pass ran faster. The marker file's map
(``runs/release-5/route_markers.txt``, made by ``flow/marker_map.py``) shows
them spread over the logic on both sides of the band: 1,329 of 2,145 bins
hold markers and the densest 132 hold 38.9%, where release-4's densest 94
held 66.1%. The densest bins hold about 300 markers each, three of them in
the overflow column at x 190 to 195 um. The router's count (91,472) and the
marker file's (52,549) again differ.

The final database, its DEF and GDS (KLayout, the macros as black boxes),
the abstract, netlist, SDC and per-corner SPEF, and each corner's Liberty in
a session of its own were built in 12 minutes. ``runs/layout_routed.png``
is ``make picture-routed`` of this database.

Sign-off
--------

``signoff run`` (signoff 1.6d) with ``-j 12``, from 22:52 to 23:59::

    SIGNOFF FAIL hms_tile (not signed off): 17 passed; failed: rtl, structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical, constrained; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. The project's scripts ran beside
it:

- scan shift on the final database: passed, 8 chains, 19,928 flops, 2,748
  cycles;
- four-state reset simulation: passed, 0 unknown samples;
- conformance of the routed database: 97,367 cells, SLVT 6.3%, padding,
  reserved tracks and every signal net routed passed; failed on the trunk
  layers: 424 clock trunk nets have 933.7 um of wire below M5 beyond pin
  access;
- core skew: failed at every corner, ``clk`` 355.5 ps at SS, 333.7 at TT and
  320.2 at FF over 19,355 sinks (80 ps allowed), latency 420.4 to 775.9 ps
  at SS, latest at ``u_chan_seq.g_context[2].pos_value[94]``, earliest at
  ``gen_lane[2].u_lane.u_fma.operand_b[31]``.

The sign-off checks, in the order they ended (report excerpts in
``runs/release-5/``):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed
   * - lock, placement, size, design, grid, bench, coverage, equiv,
       parasitics, corners, macros, gatesim, power, mutants, exceptions,
       sdc, goals
     - passed
     -
   * - frozen, rebuilt, antenna, levels, faults, record
     - N/A
     - nothing frozen or rebuilt; the kit has no antenna rules; no hardened
       block; no fault listed; the figures were written, not compared
   * - structure
     - failed, 6 of 7
     - ``axi_bresp[0]`` and ``axi_rresp[0]`` are constant: both codes the
       slave gives, OKAY and SLVERR, have bit 0 low, and no ``[[allow]]``
       names them
   * - crossings
     - failed, 4 of 6
     - the host port's ``[[crossing]]`` entries (toggles and qualified
       request and response) match no crossing, since ``clk`` and
       ``ctl_clk`` are declared related and timed together
   * - lvs
     - failed, 6 of 7
     - 2,270 shorts between nets, VDD to VSS among them: the detailed
       router's unresolved shorts
   * - electrical
     - failed, 7 of 13
     - slew over 320 ps at 1,468 pins at SS (820 at FF), worst 1.467 ns
       at ``_135589_/A``; not traced
   * - slack
     - failed, 27 of 36
     - setup at SS -410.9 ps on the two lockup latches into the fabric
       stages' scan inputs (``scan6_lockup0`` to ``u_fab_stage2.q[5]``,
       ``clk`` falling edge to ``fab_clk`` in func mode), then -97.1 ps from
       a lane's operand select into ``u_chan_store``; 316 of 42,123
       endpoints at SS. Hold -224.2 ps at SS and -249.3 ps at FF into
       ``u_chan_seq.g_context[2]``, 1,311 endpoints at SS and 3,794 at FF
   * - rtl
     - failed, 4 of 6
     - 6,500 registers' next states differ from the RTL and 363 are
       undecided, 9 macro inputs differ; 62 RTL registers have no partner
       (``u_chan_seq.state``, which synthesis re-encoded), so every next
       state that reads them is compared against free inputs. Whether that
       explains every difference was not traced; ``equiv`` passed
   * - ir
     - error, 1 of 2
     - VDD dropped 1.97% (worst 0.686 V) on the workload at the planned
       bump sites; VSS did not run: the configuration's first VSS site,
       M9 at (37.5, 17.0) um, lies on no VSS wire
   * - drc
     - failed, 3 of 23
     - 20 rule groups, mostly M4 to M6 spacing and bends (M4.S.2 1,278,
       M4.AUX.3 1,150, M4.S.1 970, M6.S.1 442, M5.S.2 324), clustered at
       x 193 to 222 um, the global router's overflow column and its
       neighbours
   * - clocks
     - failed, 19 of 22
     - clock slew at TT 499.3 ps at
       ``u_chan_seq.g_context[2].pos_value[94]``'s clock pin, 111 of 19,931
       pins over 60 ps; port skew at SS 57.5 ps for
       ``u_prs_egress.rd_sel[3]`` (55.6 ps allowed), 1 of 271 port
       registers
   * - routing
     - failed, 4 of 43
     - the routed database's spacing and short rules, among them 1,649 and
       1,457 cut-spacing errors on V3 and V4, 410 cut shorts on V2 and cut
       shorts to VDD and VSS on V3 to V6
   * - constrained
     - failed, 17 of 19
     - func mode gives the eight ``scan_in`` and ``scan_out`` ports no
       input or output delay


What this run decided
---------------------

- The adjustment on M2 to M5 only is kept: it cut the first pass's
  violations from 226,601 to 91,472 and the overflow from 6,960 to 1,884.
- The routed clock is the first problem: the latest sinks in
  ``u_chan_seq.g_context[2]`` see a 499 ps clock slew, 424 trunk nets have
  wire below M5, and the hold misses follow. The tree's nets need to be
  routed ahead of the signals, or held to their layers, before hold repair
  on routed parasitics can converge.
- The overflow column at x 190 to 210 um, where the east banks' read buses
  cross, also carries most of the GDS's spacing errors; the bank order or
  pin side in the floorplan is the fix to weigh.
- The sign-off configuration needs: an ``[[allow]]`` for the two constant
  AXI response bits, the host port's crossing entries brought in line with
  the related ``clk`` and ``ctl_clk``, VSS bump sites on the VSS straps, and
  func-mode budgets or a reason for the scan ports. The lockup paths into
  ``fab_clk`` that func mode times need a constraint with its proof.
- The register comparison against the RTL must be read with the state
  encoding of ``u_chan_seq`` kept by synthesis, or its partners given.
