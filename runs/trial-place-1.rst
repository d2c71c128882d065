trial-place-1: first synthesis and placement of the full tile
=============================================================

Commit 9cc4789 with the flow scripts of the working tree at the time (the
detailed-placement stage leaves ``scan_en`` free for repair), ``NUM_LANES`` = 3,
``make place`` in a fresh clone on 4 threads. It reached detailed placement
and placed timing, and the report stage's global route.

Size
----

Synthesis gave 79,835 cells (23,790 um2 of chip area with the macros). After
scan replacement every one of the 18,940 flops is an ``SDFHx1``. The core for
52.0% starting utilization is 312.7 by 156.3 um. Detailed placement held
82,856 instances, taps and repair buffers included, with no placement
failure, an average displacement of 0.3 um and a maximum of 17.8 um.

::

    [INFO GPL-0041] Total routing overflow: 6.9448
    [INFO GPL-0042] Number of overflowed tiles: 184 (0.12%)
    [INFO GPL-1002] Placed Cell Area            14751.5350
    Total Placement Failures:          0

The placer's routability estimate shows 184 overflowed tiles (0.12%), so the
placement is not yet free of overflow.

Timing
------

At SS 0.63 V 100 C with ideal clocks, placement parasitics, 5% OCV and 3%
setup uncertainty:

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup slack
   * - ``clk`` (1.111 ns)
     - -294.6 ps
   * - ``ctl_clk`` (2.222 ns)
     - +665.8 ps
   * - ``fab_clk`` (1.000 ns)
     - +198.3 ps

``clk`` has 532 failing endpoints and a TNS of -89.3 ns. The worst paths are
in the lanes' FMA pipelines, from the aligned addend (stage 2) through the
51-bit add and the leading-zero count into stage 3, and from the alignment
shift into stage 2. The next is the next-channel buffer's 29-way read into
``nb_rd_data``. ::

    gen_lane[1].u_lane.u_fma.leading_zeros_3[2]$_DFF_P_/D  1054.1 1348.8 -294.6 (VIOLATED)
    gen_lane[0].u_lane.u_fma.aligned_2[39]$_DFF_P_/D       1049.2 1321.9 -272.7 (VIOLATED)
    u_chan_load.nb_rd_data[45]$_DFF_P_/D                   1052.6 1314.1 -261.5 (VIOLATED)

The worst path is 30 cells deep, with about 300 ps of it in the adder's carry
chain and 170 ps in two buffers on a fanout of 10 after it. At the unit-level
synthesis, without wires or scan flops, the same stage had +215 ps. The scan
flops (SDFHx1, about 20 ps slower than the plain flop), wire load and the
placement spread of each lane take that margin and more.

The target of this stage is a worst slack no worse than -55 ps on ``clk``. It
is missed by 240 ps. The fix belongs in the RTL: the FMA's stage 2 and 3 need
their add and leading-zero count split differently (a leading-zero
anticipator beside the adder, or the count moved into stage 4), and the
next-channel buffer read needs a register stage. The lane's issue timing is
fixed by the microcode schedule, so a deeper FMA also needs the model's
``FMA`` latency changed and the ROM regenerated.

Global route
------------

The report stage's global route finished later, on M2 to M7 with the
reserved M6 and M7 tracks out of the track grid. It needed 14 extra
iterations (14 min 46 s on 4 threads) and ended with no overflow. M6, the
only west-east layer over the band, is 34.5% used. ::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1035044        357056           34.50%             0 /  0 /  0
    M7             1030325         80818            7.84%             0 /  0 /  0
    Total          8158473       2344993           28.74%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1569050 um

With ideal clocks the worst hold slack at SS is +12.3 ps on ``clk`` and
``ctl_clk`` and +41.5 ps on ``fab_clk``.

What was not checked
--------------------

Hold at FF, clock trees, detailed routing and everything after them were not
run.
