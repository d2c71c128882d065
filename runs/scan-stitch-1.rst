scan-stitch-1: eight scan chains stitched on the global placement
==================================================================

The scan stage ran on a global placement built by ``make`` from the working
tree of the time, with the six-stage FMA and ``NUM_LANES`` = 3, on 2 threads.
``make stitch`` read ``7_place_global.odb`` and wrote ``7_stitch.odb`` in
about 25 s, and ``make scan-shift`` then flushed every chain of that database
in Icarus.

Stitching
---------

Every one of the 19,912 flops is an ``SDFHx1`` after scan replacement, and
every flop and clock gate has its SE pin on the buffered ``scan_en`` net
(20,345 pins, none elsewhere). Each flop is assigned to the clock port behind
it, through buffers and clock gates. Gated branches count as part of their
port's tree, because the tree builder balances them with the free branches
against the specification's core skew, and hold between them in shift mode
is timed and repaired like any other path. That leaves three trees:

.. list-table::
   :header-rows: 1

   * - tree
     - flops
     - where
   * - ``clk``
     - 19,304
     - everywhere
   * - ``ctl_clk``
     - 96
     - south centre, x = 147 to 167 um
   * - ``fab_clk``
     - 512
     - two columns in the band, near x = 96 and 220 um

The core is cut into eight strips from west to east of 2,489 flops each.
The two groups of the fabric stages and the AXI4-Lite slave each go whole to
the strip that holds their middle, so that each small tree costs one lockup,
and the core flops fill the rest. Within a strip the chain runs up the west
half and down the east half in a serpentine over bands of eight rows, so it
starts and ends on the south edge near the scan pins, and each tree is one
run of the chain. Where a chain passes from one tree to the next, a
``DLLx1`` (open while its clock is low) is placed beside the launching flop
on that flop's clock net.

The six synchronizer first stages (``stage`` in the four ``reset_sync``
instances, ``u_host_port.u_req_sync`` and ``u_axil_slave.u_ack_sync``) are
found by instance name. Each is kept in the chain directly ahead of its own
second stage, so that no chain ends on one and each feeds only the next flop.

The ``scan_in`` ports had no load and so no port buffer. Each gets a
``BUFx2`` at its pin. Each ``scan_out`` keeps the buffer that synthesis put
behind its tie, and the ``TIELOx1``, which then drives nothing, is removed.

::

    scan enable: 20345 SE pins, 0 not on scan_en
    scan flops: 19912 (clk 19304, ctl_clk 96, fab_clk 512)
    removed _073018_, which drove only scan_out
    Total Placement Failures:          0
    max displacement           15.5 u
    delta HPWL                    1 %
    added cells: 11, largest move 1.63 um
    chains: 19912 of 19912 flops, lengths 2489 to 2489, 3 lockup latches
    synchronizer first stages followed by their own second stage: 6 of 6

The stage legalizes the whole placement (``detailed_placement``, then
``check_placement``) to place the new cells. Detailed placement after repair
legalizes again.

Chains
------

The table is traced back from each ``scan_out`` through the netlist. Wire is
the Manhattan distance between consecutive cells, port buffers included.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lockups
     - wire (um)
     - trees in order
   * - 0
     - 2,489
     - 0
     - 3,557
     - ``clk``
   * - 1
     - 2,489
     - 1
     - 3,671
     - ``clk``, ``fab_clk``
   * - 2
     - 2,489
     - 0
     - 3,714
     - ``clk``
   * - 3
     - 2,489
     - 1
     - 3,647
     - ``clk``, ``ctl_clk``
   * - 4
     - 2,489
     - 0
     - 3,458
     - ``clk``
   * - 5
     - 2,489
     - 0
     - 3,607
     - ``clk``
   * - 6
     - 2,489
     - 1
     - 3,514
     - ``clk``, ``fab_clk``
   * - 7
     - 2,489
     - 0
     - 5,046
     - ``clk``

Chains 1 and 6 jump about 80 um from the end of the core run on the south
edge to the first fabric flop in the band. We accepted that hop rather than
split the core run, which would cost a second lockup. Every SDFH inverts, so
each chain of 2,489 flops inverts its data.

An earlier pass cut the strips by count alone. It split the first fabric
column and the AXI4-Lite slave between two chains each and needed 5 lockups.

.. list-table::
   :header-rows: 1

   * -
     - ``7_place_global``
     - ``7_stitch``
   * - ``SI`` of each flop
     - its own ``QN``
     - the previous flop or lockup
   * - ``scan_in`` ports
     - unloaded
     - buffered, into the first flop
   * - ``scan_out`` ports
     - tied low
     - driven by the last flop
   * - chains
     - none
     - 8 of 2,489 flops
   * - lockup latches
     - 0
     - 3

Shift simulation
----------------

``scripts/scan_shift.sh`` writes the netlist of the database without taps,
compiles it in Icarus with run-time copies of the kit's RVT cell models,
renamed for the L and SL flavours, and with the project's macro models. It
holds shift mode as the ``shift`` constraints give it: ``scan_en`` = 1, both
resets inactive, and ``clk``, ``ctl_clk`` and ``fab_clk`` at 10 ns in phase.
A separate 32-bit LFSR drives each ``scan_in`` for 2,746 cycles (the longest
allowed chain, plus 257). A chain's length is the first cycle at which its
``scan_out`` is known, and from then on every bit must equal the input bit
of that many cycles before, inverted for an odd length. The lengths must
add up to the netlist's scan flops and differ by at most one. An unknown
output, a wrong bit, a missing log line or a simulator error fails the run.

The flop and latch outputs in the model copies carry 50 ps of delay. With
zero delay, a flop deeper in the unbuffered clock network takes its
neighbour's new value in the same edge. The first run of the testbench read
every chain as unknown, because Icarus misread ``$isunknown`` of an array
word inside a function. The bit is now copied out first, and the check was
tried on a small shift-register model before the full run.

::

    PASS chain 0: 2489 flops, 258 bits compared
    ...
    PASS chain 7: 2489 flops, 258 bits compared
    SCAN SHIFT PASS: 8 chains, 19912 flops, 2746 cycles

The run took 23 min on one core.

Failing case
------------

To show that the check fails, we reconnected one scan input in a scratch copy
of ``7_stitch.odb``, in an OpenROAD session: the ``SI`` of flop 1,000 of chain
5 was moved to the ``QN`` of flop 500 of chain 2. The script on that copy
failed as expected:

::

    FAIL chain 5: 1990 flops, 385 wrong and 0 unknown bits of 757
    FAIL chains hold 17423 flops, the netlist has 19912
    FAIL chain lengths 0 to 2489 differ by more than one
    SCAN SHIFT FAIL: 3 failures

Chain 5 now shows chain 2's first 500 flops ahead of its own last 1,490, so
both its data and the flop count are wrong.

Not checked
-----------

- Shift-mode timing of the chains, lockups included, was not run. It needs
  the clock trees. The flow repairs shift paths in functional mode with
  ``scan_en`` free, and sign-off times the ``shift`` mode.
- The simulation has no cell delays and runs before the clock trees. It
  proves the connections and the lockup function, not hold margins.
- The flush was run on ``7_stitch.odb`` only. It has not yet been run on a
  netlist after repair, the clock trees or routing.
- Capture and ATPG were not run. The chains only shift.
- The lockup latches are not yet listed as allowed latches for sign-off's
  structure check.
