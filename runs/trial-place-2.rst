trial-place-2: restaged FMA, placed timing met on every clock
==============================================================

Commit c6c0f21, ``make place`` in a fresh build folder on 4 threads,
``NUM_LANES`` = 3. It ran synthesis, scan replacement, floorplan, power grid,
timing-driven global placement, electrical and setup repair, detailed
placement, placed timing and the report stage's global route.

Cause and fix
-------------

In trial-place-1 the worst paths were the lanes' FMA stages 2 and 3. The
paths read in that database showed two causes. The product's carry-propagate
add came before the alignment shift in one stage, and ABC had turned every
adder, the prefix adders included, into AND and OR chains, because its own
delay estimate (without wires) met its 850 ps target. The reciprocal's
quotient step was a ripple chain of ``MAJ`` cells for the same reason.

We changed the FMA to the usual organization. The addend is aligned in a
76-bit window beside the product's add, the compound add has a stage of its
own, and the leading-zero count and the normalization are in separate
stages. This costs one cycle of FMA latency (7 issue cycles), which the
schedule takes with 3 cycles to spare (253 of 256). Synthesis maps adders
with a Han-Carlson carry tree. A first placement of that RTL (commit
e77bd17, not timing-driven, no setup repair) gave -270.5 ps, and its worst
paths were the rounding carry in the last FMA stage, rippled after the
sticky OR tree. The increment is now formed beside the sticky bit. Global
placement is timing-driven, and setup repair runs once after electrical
repair.

Figures
-------

At SS 0.63 V 100 C with ideal clocks, placement parasitics, 5% OCV and the
specification's setup uncertainty:

.. list-table::
   :header-rows: 1

   * - figure
     - trial-place-1
     - e77bd17, no repair
     - trial-place-2
   * - cells at synthesis
     - 79,835
     - 82,868
     - 83,247
   * - ``clk`` worst setup slack
     - -294.6 ps
     - -270.5 ps
     - -0.7 ps
   * - ``clk`` TNS, failing endpoints
     - -89.3 ns, 532
     - -25.6 ns, 286
     - -0.7 ps, 1
   * - ``ctl_clk`` worst setup slack
     - +665.8 ps
     - not read
     - +652.5 ps
   * - ``fab_clk`` worst setup slack
     - +198.3 ps
     - not read
     - +238.3 ps
   * - hold, ideal clocks
     - +12.3 ps
     - not read
     - +12.1 ps
   * - utilization after placement
     - 54.0%
     - not read
     - 52.9%
   * - global route overflow
     - 0
     - not run
     - 0

Setup repair started from -65.7 ps on 94 endpoints and inserted 11 buffers
and resized 64 cells. ::

    0* | ... | +0.0% |  -65.749 | -1277.5 | -2675.0 | 94 | gen_lane\[1\].u_lane.fma_result\[28\]$_SDFF_PP1_/D
    final | 0 | 64 | 11 | 2 | 18 | +0.0% | 0.069 | 0.0 | 0.0 | 0 | gen_lane\[0\].u_lane.u_fma.sum_3\[72\]$_DFF_P_/D

The global route of the placed design ended without overflow, with M6 at
32.1% and a wirelength of 1.42 m (1.57 m in trial-place-1). ::

    M6             1058565        339628           32.08%             0 /  0 /  0
    Total          8400129       2101144           25.01%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1421994 um

The placer's own estimate still reported 247 overflowed tiles (0.15%),
which the router then resolved. The layout picture (``runs/layout_placed.png``)
shows the logic drawn to the middle of the core, between the outer
parameter banks, with the west and east ends nearly empty.

What was not checked
--------------------

Scan stitching, clock trees, hold at FF, routing and sign-off did not run on
this database. The slack per FMA stage was read only on the e77bd17
database, before repair.
