Integration notes
=================

The tile ``hms_tile`` is one flat hard block in ASAP7 of 320.8 by 162.5 um
(core 316.4 by 158.2 um inside a 2.16 um margin) with 20 SRAM macros. Signals
use M1 to M7, and M8 and M9 carry the supply grid. The chip carries four
tiles. Each takes valve commands and returns pressures on two streams on its
north edge, is configured over AXI4-Lite on its south edge, and passes the
chip's 256-bit plant-state fabric from west to east through two register
stages on the fabric clock.

The tile is not signed off. The present floorplan is that of commit 38e5752
and later, with the bank columns in facing pairs and the read lanes beside
the banks. The figures below come from run lanes-2, which reached global
route, and from run release-5 on the earlier star floorplan, each marked as
such. Run lanes-3 has since routed and signed off the present floorplan, and
its figures, which the README's targets table carries, replace them where
they differ: ``clk`` skew 79.5 ps at SS, 58.4 ps at TT and 47.8 ps at FF
routed, IR drop 1.94% on VDD and 2.12% on VSS, 41.3 mW on the workload, and
eight scan chains of 2,522 flops. Where no run gives a figure we say that it
is not yet measured.

Pin map
-------

The pin stage of the flow finds each port group by name and gives it a
region of one edge. It places the 512 fabric pins itself, one per M6 track,
and leaves the other 399 pins to the pin placer. The placer puts them on the
vertical layers M5 and M7 on the north and south edges, or on the horizontal
layers M4 and M6 on the west edge, at least two tracks apart. It chooses the
order and spacing inside each region, and those positions stand only in the
abstract of the hand-off views. Regions are in die coordinates from the lower
left corner, placed about the die centre at x = 160.38 um.

.. list-table:: Pins of the present floorplan (pin stage)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - region, um
     - order and pitch
   * - north
     - ``clk``, ``rst_n``
     - 2
     - M5 or M7
     - x = 156.38 to 164.38
     - set by the placer
   * - north
     - ``cmd_valid``, ``cmd_ready``, ``cmd_last``, ``cmd_data[127:0]``
     - 131
     - M5 or M7
     - x = 80.38 to 154.38
     - set by the placer, 0.56 um on average
   * - north
     - ``prs_valid``, ``prs_ready``, ``prs_first``, ``prs_last``,
       ``prs_data[127:0]``
     - 132
     - M5 or M7
     - x = 166.38 to 240.38
     - set by the placer, 0.56 um on average
   * - south
     - ``ctl_clk``, ``ctl_rst_n``, ``axi_*``
     - 116
     - M5 or M7
     - x = 110.38 to 210.38
     - set by the placer, 0.86 um on average
   * - south
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - M5 or M7
     - x = 215.38 to 235.38
     - set by the placer, 1.18 um on average
   * - west
     - ``fab_clk``
     - 1
     - M4 or M6
     - y = 2.16 to 160.27, the height of the bank field
     - set by the placer
   * - west
     - ``fab_in[255:0]``
     - 256
     - M6
     - x = 0, y = 4.88 to 157.20
     - bit 0 southmost, bits in order northwards, 0.512 or 0.768 um apart
   * - east
     - ``fab_out[255:0]``
     - 256
     - M6
     - x = 320.76, at the heights of ``fab_in``
     - as ``fab_in``

That makes 911 signal pins. The supply pins are the M9 straps (see Power).

The fabric pins follow the bits' tracks. The pin stage takes the M6 tracks
over the height of the bank field, leaves out the reserved ones, and gives
bit i the free track 30 + 7i of the 1,852 that remain, so that the 256 bits
are centred on the field. The same list serves ``fab_in`` and ``fab_out``.
The pin placer then snaps each pin to the first free track of its group of four
(y = 0.016 + 0.256 n um), at most two tracks (0.128 um) from the bit's own
track, which gives the 0.512 and 0.768 um steps (0.597 um on average). Each
pin is 0.128 um long and 0.032 um wide. Bit i of ``fab_in`` and bit i of
``fab_out`` lie at the same height. Tiles abutted west to east in the same
orientation therefore join bit for bit on one track.

Clocks
------

.. list-table:: Clocks (func and shift constraints)
   :header-rows: 1

   * - clock
     - pin
     - period
     - setup uncertainty
     - hold uncertainty
     - relation
   * - ``clk``
     - north, centre
     - 1.111 ns
     - 33.4 ps
     - 8 ps
     - core clock, 900 MHz
   * - ``ctl_clk``
     - south, AXI4-Lite region
     - 2.222 ns
     - 66.7 ps
     - 8 ps
     - ``clk`` divided by two outside the tile, same time origin
   * - ``fab_clk``
     - west
     - 1.000 ns
     - 30 ps
     - 8 ps
     - asynchronous to both
   * - all three in ``shift``
     -
     - 10 ns
     - 300 ps
     - 8 ps
     - in phase

The func constraints declare ``ctl_clk`` on its own pin with the same origin
as ``clk``, and the tile times the paths between the two as one synchronous
2:1 system. The host port's toggle handshakes are timed like any other path,
and there is no asynchronous crossing between the core and the control
domain. Both clock trees are built inside the tile from their pins, and
the difference in their insertion delays is part of that timing. What the
tile cannot see is the relation of the two clocks at its pins, and for that
we rely on the chip's clock generator, which must guarantee the following.

* ``ctl_clk`` is ``clk`` divided by two, and its frequency follows ``clk``.
* Each rising edge of ``ctl_clk`` reaches the tile's ``ctl_clk`` pin together
  with a rising edge of ``clk`` at the ``clk`` pin. Either phase of the
  divider will do, because the tile has no other reference for it.
* The misalignment of those edges, with any jitter between the two clocks,
  stays within the hold uncertainty of the func constraints (8 ps). The
  constraints hold back nothing else for it.
* Both clocks keep the 50% duty cycle of the constraints' waveforms.
* In ``shift`` mode ``ctl_clk`` runs at the scan clock in phase with ``clk``
  and is not divided.

The two pins sit on opposite edges, 162.5 um apart, and the chip's routes
to them must be balanced. A misalignment larger than 8 ps must
be added to the uncertainty of both clocks and the tile timed again.

``fab_clk`` is asynchronous to both. No functional signal passes between the
fabric stages and the rest of the tile. The only paths from ``clk`` into
``fab_clk`` are the scan chains' lockup latches, which the func constraints
bound to one fabric period (1 ns) with no hold check.

Timing uses 5% OCV on cells and nets at each corner, and derates the
macros' typical-only Liberty by 10% (the interface constraints). Setup is
timed at SS 0.63 V 100 C and hold at SS and FF.

.. list-table:: Clock results of the present floorplan
   :header-rows: 1

   * - figure
     - value
     - run
   * - setup slack at SS after the tree, ``clk``, ``ctl_clk``, ``fab_clk``
     - -24.4 ps, +505.4 ps, +166.6 ps
     - lanes-2
   * - hold slack at SS and FF after the tree
     - +10.5 ps, +0.1 ps
     - lanes-2
   * - ``clk`` spread at SS and FF on global-route parasitics (80 ps allowed)
     - 61.4 ps, 46.1 ps
     - lanes-2
   * - clock pins over 60 ps of slew on global-route parasitics
     - 32, worst 66.3 ps
     - lanes-2
   * - routed ``clk`` skew at SS, star floorplan
     - 355.5 ps
     - release-5

Resets
------

Both resets are active low and asynchronous at the pins. Inside the tile
each is sampled by a pair of plain flip-flops (``reset_sync``) on each clock
that it serves, and its assertion and its release both take effect at a
clock edge. No other flip-flop of the tile has an asynchronous reset. A
reset therefore acts only while its clocks run, and the chip must keep
``clk`` and ``ctl_clk`` running for the whole minimum length.

.. list-table:: Reset synchronizers (top level RTL)
   :header-rows: 1

   * - pin
     - synchronizer
     - clock
     - clears
   * - ``rst_n``
     - ``u_core_reset_sync``
     - ``clk``
     - sequencer, lanes, front end, ingress, egress and host port
   * - ``rst_n``
     - ``u_core_reset_in_ctl``
     - ``ctl_clk``
     - the control side's view of the core, which answers core accesses with
       SLVERR and clears its request toggle
   * - ``ctl_rst_n``
     - ``u_ctl_reset_sync``
     - ``ctl_clk``
     - the AXI4-Lite slave
   * - ``ctl_rst_n``
     - ``u_ctl_reset_in_core``
     - ``clk``
     - the host port's end of the handshake, which drops responses to
       requests from before the reset

``rst_n`` must stay low for at least 12 ``clk`` cycles (13.3 ns) and
``ctl_rst_n`` for at least 8 ``ctl_clk`` cycles (17.8 ns). Either may be
asserted alone, or both together. The core length covers the control side's
clearing of its request toggle, which takes up to three ``ctl_clk`` cycles
through its synchronizer and one clearing cycle (8 ``clk`` cycles), and two
more ``clk`` cycles for the core's own request synchronizer, with two cycles
of margin. A control reset of 8 ``ctl_clk`` cycles lasts 16 ``clk`` cycles,
more than the core side's two stages need (Amadora-HMS specification,
Resets).

The ports behave as follows (Amadora-HMS interface, Resets at the ports).

* ``cmd_ready`` and ``prs_valid`` are low from the first ``clk`` edge at which
  the synchronized core reset is in effect, the third after the pin falls,
  and the run bit returns to 0.
* Core accesses over AXI4-Lite get SLVERR while the core is in reset,
  including one that was outstanding when the reset came. A write answered
  that way may or may not have taken effect and must be written again.
* While the control reset is in effect, every AXI4-Lite ready and valid is
  low and the solver runs on.
* After a core reset the command ingress drops beats until one with
  ``cmd_last`` has passed. The command source must finish the frame that it
  was sending, or send one beat with ``cmd_last``, before the next step's 128
  beats.
* The first access after either reset may come in the first cycle after it
  ends. The control side sees the core reset for a few cycles longer and
  answers core accesses with SLVERR meanwhile. The testbench allows 24
  ``clk`` cycles for this and retries (Verification, Conventions taken from
  the specification).
* Data registers and the banks keep their contents through both resets.

The interface constraints bound each reset pin by 1 ns to the first stages
of its synchronizers, with no hold check. The chip may drive the resets from
any clock or from none. In ``shift`` mode both are held high.

Port budgets
------------

Every stream and AXI4-Lite port is registered next to its pin. The budgets
count from the mean clock arrival at the tile's port registers, not from the
clock pin. The constraints take as reference the port register whose
arrival lies nearest to that mean over the corners. The input delay is what
the chip may take after that clock edge to present an input at the pin, and
the output delay is what the chip needs between the pin and the next edge.
With minimum delays of 0, inputs must hold until that edge and outputs
change no earlier than it.

.. list-table:: Port budgets (func constraints, interface constraints and the sign-off configuration)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay
     - output delay
     - modes
   * - command stream
     - ``cmd_valid``, ``cmd_last``, ``cmd_data`` in, ``cmd_ready`` out
     - ``clk``
     - 450 ps
     - 450 ps
     - func, shift
   * - pressure stream
     - ``prs_ready`` in, ``prs_valid``, ``prs_first``, ``prs_last``,
       ``prs_data`` out
     - ``clk``
     - 600 ps
     - 600 ps
     - func, shift
   * - AXI4-Lite
     - ``axi_*``
     - ``ctl_clk``
     - 1,100 ps
     - 1,100 ps
     - func, shift
   * - fabric in
     - ``fab_in``
     - ``fab_clk``
     - 500 ps
     -
     - func, shift
   * - fabric out
     - ``fab_out``
     - ``fab_clk``
     -
     - 450 ps
     - func, shift
   * - scan
     - ``scan_in``, ``scan_out``
     - ``clk`` at 10 ns
     - 3,000 ps
     - 3,000 ps
     - shift (func bounds them by 1 ns with no hold check)
   * - resets
     - ``rst_n``, ``ctl_rst_n``
     - none
     - 1 ns to the synchronizers, no hold check
     -
     - func

Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives
10 fF (the interface constraints and the locked limits). In ``shift`` mode
the functional ports keep their func budgets on the 10 ns clocks and are
timed in both modes (the sign-off configuration).

The chip must count its side of each budget from the same point, which
is the clock's arrival at the tile's pin plus the tile's insertion delay to
its port registers. That delay is not yet measured on the present
floorplan. It will be in the clock tree arcs of the hand-off views'
Liberty models. The sign-off
command also holds the port registers of each clock close to their mean
arrival (55.6 ps for ``clk``), and on the routed tile of release-5 one of
271 port registers missed that with 57.5 ps.

Fabric pass-through
-------------------

The fabric segment crosses the tile through two 256-bit register stages on
``fab_clk``, which belong to the neighbour and are fixed. Stage 1 is fenced in
the 12 um gap between the west state columns at x = 106.0 um, and stage 2 in
the gap between the east state columns at x = 204.7 um, near one and two
thirds of the width (Amadora-HMS specification, Floorplan). Each bit keeps
one M6 track across the tile, apart from the snap of its pins (see Pin map),
and both of its stage registers stand in the row nearest to that track.
Each segment therefore runs straight over the bank field on M6, about 106 um
from the west pins to stage 1, 97 um between the stages and 114 um from
stage 2 to the east pins. Over the banks M6 is
the only west-east layer, and it also carries the banks' buses and the
reserved tracks.

The neighbour may assume the following.

* ``fab_out`` equals ``fab_in`` as sampled two rising ``fab_clk`` edges
  earlier, bit for bit. The testbench checks this in every cycle of every
  run, resets of the core and control domains included.
* The stages have no reset and no enable and load at each rising
  ``fab_clk`` edge, whatever the state of the other two domains.
  ``fab_out`` is known two edges after ``fab_in`` is.
* No other signal of the tile enters or leaves the stages in func mode.
* ``fab_in`` may arrive at its pin up to 500 ps after the ``fab_clk`` edge,
  and ``fab_out`` is at its pin 450 ps before the next edge, both counted
  from the mean ``fab_clk`` arrival at the stage registers (see Port
  budgets).
* While ``scan_en`` is high the stage registers shift scan data, because
  they are part of two chains, and ``fab_out`` then carries that data.

On the present floorplan ``fab_clk`` meets setup with +166.6 ps at SS after
the tree (run lanes-2). Its insertion delay and its timing on routed
parasitics are not yet measured.

Reserved tracks
---------------

One track in four on M6 and M7 is left to chip routing over the tile. The
reserved track is the last of each group of four counted from the kit's
offset, with coordinates from the die's lower left corner.

.. list-table:: Reserved tracks over the die
   :header-rows: 1

   * - layer
     - direction
     - kit's tracks
     - reserved tracks
     - count
   * - M6
     - west to east
     - y = 0.016 + 0.064 k um
     - y = 0.208 + 0.256 n um (k = 3, 7, 11 and so on)
     - 635, each 320.76 um long, 203,683 um in all
   * - M7
     - south to north
     - x = 0.016 + 0.064 k um
     - x = 0.208 + 0.256 n um
     - 1,253, each 162.54 um long, 203,663 um in all

The rules stage takes these tracks out of the routing grid, which the router
and the pin placer keep to. The power grid centres its straps and via
landings between them (see Power). The conformance report on the routed
database checks that no supply shape, via landing, router patch, pin or
signal wire overlaps a reserved track's wire width. On release-5's final
database this passed, with no signal net among 160,061 shapes on M6 and M7
on a reserved track (star floorplan). The present floorplan has not yet been
routed.

Note that the abstract of the hand-off views does not yet show these tracks
as free. On release-5's views its obstructions covered 159,137 of the
203,683 um of reserved M6 track (78.3%) and 64,960 of the 203,663 um on M7
(31.9%) where the tile has no shape, because the abstract writer bloats each
shape by ten pitches by default. An abstract written without bloat passes
that check but is 189 MB against 4.7 MB (Verification, Hand-off views).
Until this is fixed the chip router cannot use the reserved tracks through
the abstract.

Power
-----

VDD and VSS run as M1 and M2 followpin rails, with straps on M5, M8 and M9
(the power grid stage). The strap pitches are multiples of the reserved
track pitch (0.256 um), and each M5 and M8 strap is centred between two
reserved tracks, so that the via stacks from M5 to M8 land on M6 and M7
between them. The stack from M5 to M8 is one cut tall for the same reason.

.. list-table:: Supply grid
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of one rail
     - placement
   * - M1, M2
     - west to east
     - 0.018 um
     - every row (0.27 um)
     - followpin rails of the standard cells
   * - M5
     - south to north
     - 0.12 um
     - 5.376 um, VDD and VSS in pairs 0.256 um apart
     - centred between reserved M7 tracks, crossing the banks' M4 supply pins
   * - M8
     - west to east
     - 1.6 um
     - 10.752 um, VDD and VSS alternating every 5.376 um
     - centred between reserved M6 tracks, 14 straps of each rail
   * - M9
     - south to north
     - 1.6 um
     - 25 um, VDD and VSS alternating every 12.5 um
     - VDD at x = 12.5 + 25 n um (13 straps), VSS at x = 25 + 25 n um (12
       straps), the tile's supply pins

The strap counts are those of the conformance report on release-5's final
database, whose die and grid are those of the present floorplan.

The chip's bump map is not known yet, so we feed the sign-off IR analysis
of each rail at assumed bump sites on a 50 um pitch, each on 16 um of an M9
strap of that rail and given as five points 4 um apart along it (the
sign-off configuration).

.. list-table:: Assumed bump sites
   :header-rows: 1

   * - rail
     - sites
     - x, um
     - y, um
   * - VDD
     - 21
     - 12.5 to 312.5 in steps of 50 (7 columns)
     - 17 to 33, 67 to 83 and 117 to 133 (3 rows)
   * - VSS
     - 18
     - 25 to 275 in steps of 50 (6 columns)
     - the same rows

The chip must feed the tile's M9 straps at least this densely, or the drop
must be measured again on the chip's bump map. The limit of 2.5% per rail is
the tile's own drop at these sites. In the chip the drop of the chip's grid
adds to it and must be budgeted on top.

.. list-table:: IR drop and power on the workload
   :header-rows: 1

   * - figure
     - value
     - run
   * - static drop, VDD (2.5% allowed)
     - 1.97%, worst 0.686 V
     - sign-off ``ir`` of release-5, star floorplan
   * - static drop, VSS (2.5% allowed)
     - 1.93%
     - sign-off ``ir`` on release-5's database with the VSS sites on VSS
       straps (sign-off configuration of commit 1ca5230)
   * - power
     - 40.95 mW
     - sign-off ``power`` of release-5, star floorplan
   * - macros in the IR analysis
     - 17.2 mW
     - the locked limits

All four figures are estimates, because they rest on the macro figures and
on the macros' typical-only Liberty. Neither drop nor power is yet measured
on the present floorplan.

Macros
------

The 20 macros are the kit's three SRAM masters. They stand in five columns
on each side of the front end, each column with one bank against the south
edge of the core and one against the north edge, and the field spans
x = 20.3 to 300.5 um (Amadora-HMS specification, Floorplan). The macros have
shapes up to M4 only, and the M5 straps cross their M4 supply pins. Every
macro clock pin is gated in its wrapper by its port's access enable with an
``ICGx5``, and each read is registered in the wrapper.

.. list-table:: Macros (sizes from the kit's LEF)
   :header-rows: 1

   * - kind
     - count
     - master
     - size, um
     - columns of each side
     - role
   * - state
     - 8
     - ``fakeregfile_128x64``, one read and one write port
     - 8.36 by 33.6
     - 1 and 2, a facing pair
     - channel state record, bank k holds words 2k and 2k+1 at the channel's
       address
   * - command
     - 4
     - ``fakeregfile_128x64``
     - 8.36 by 33.6
     - 3, pins towards the front end
     - command buffer, banks 0 and 2 hold even steps (bits 63:0 west, 127:64
       east) and banks 1 and 3 odd steps
   * - parameter
     - 4
     - ``fakeram_256x128``, single port
     - 16.72 by 84.0
     - north banks of 4 and 5, a facing pair
     - parameter record at channel times two plus half
   * - compliance
     - 4
     - ``fakeram_256x64``, single port
     - 16.72 by 42.0
     - south banks of 4 and 5
     - caliper pressure-volume curves, one bank per wheel, 16 curves of 16
       segments

The macros take 11,798 um2 (Amadora-HMS specification, Sizes). The kit's
Liberty for them is typical only, and timing derates it by 10% at each
corner. The IR analysis takes 1.5 mW per ``fakeram_256x128``, 1.0 mW per
``fakeram_256x64`` and 0.6 mW per ``fakeregfile_128x64``, which are
estimates, as is any figure that rests on them.

Scan
----

Every flip-flop is a scan flop, stitched after global placement into eight
chains from ``scan_in[k]`` to ``scan_out[k]``. The stitching stage cuts the
placement into eight strips from west to east of equal flop count to within
one flop, and stops if the chains differ by more. Each chain runs up the
west half of its strip and down the east half, so that it starts and ends on
the south edge near the scan pins. Each synchronizer's first stage is kept
in the chain directly ahead of its own second stage. Where a chain passes
from one clock tree to another, a negative-level lockup latch (``DLLx1``,
open while its clock is low) is placed beside the launching flop on that
flop's clock net.

.. list-table:: Scan chains
   :header-rows: 1

   * - figure
     - value
     - run
   * - chains
     - 8, equal to within one flop
     - the stitching stage
   * - chain length
     - 2,491 flops each, 19,928 in all, flushed in 2,748 shift cycles
     - release-5, frozen RTL, star floorplan
   * - lockup latches
     - 3, in chains 1 and 6 into ``fab_clk`` and in chain 3 into ``ctl_clk``
     - scan-stitch-1
   * - chain lengths and lockups of the present netlist
     - not yet measured
     -

Shift runs at 100 MHz with the three clocks at 10 ns in phase, ``scan_en``
high and both resets held high (the shift constraints). The scan ports are
timed at 3.0 ns in and out from the mean ``clk`` arrival.

``scan_en`` is the scan enable of every flop and the test enable of each
clock gate. While it is high each gated clock runs, the macro clocks
included, and the banks' enables come from flops that hold scan data. The
bank contents must therefore be taken as lost after a shift, and both resets
must be applied before functional use. In func mode ``scan_en`` must be held
low. The constraints hold it constant in both modes and do not time its
switching, which should happen only while the clocks are stopped.

Each scan flop shifts through its inverting output and the lockup latches
do not invert. A chain of odd length delivers its data inverted, and one of
even length does not. The chains of release-5 had 2,491 flops, and all
eight inverted.

In func mode ``scan_in`` is not used and ``scan_out`` is not read, and the func
constraints only bound them by 1 ns with no hold check. The RTL ties
``scan_out`` low, and the stitched netlist drives it from the last flop of its
chain. The scan shift simulation flushed all eight chains of release-5's final
database. Capture patterns and ATPG are not part of the deliverables, and we
have not run them.

Hand-off views
--------------

``make views`` builds the GDS, the abstract LEF, an early and a late
Liberty model per corner (each corner in a session of its own), the
netlist, SPEF and SDC of the routed tile. The chip reads a corner's early
model with ``read_liberty -min`` and its late model with ``-max``, and
derates the tile like any other cell, 5% on its delay arcs. The models'
setup, hold and clock tree values already carry the tile's own derates, so
the chip must not derate the tile's checks (``-cell_check``). The views were last built from release-5's database on the star
floorplan, and none exists for the present floorplan yet. On those views the
pins, the outline and the netlist matched the layout, and the abstract
failed on the reserved tracks (see Reserved tracks). On lanes-3's routed
database the abstract and the Liberty models written by the present scripts
pass their checks, the models within 1 ps of flat timing at every corner.

Open and waived items
---------------------

The live list of open items is in the README (Status) and in the sign-off
pending list. When these notes were written they held the items below.

.. list-table:: Open items
   :header-rows: 1

   * - item
     - figure
     - run
   * - sign-off
     - SIGNOFF FAIL, 17 checks passed and 11 failed, with no sign-off run on
       the present floorplan yet
     - release-5
   * - detailed route
     - 59,591 violations after the first pass, mostly end-of-line keep-out
       and shorts on M2 (91,472 on the star floorplan), with the router's
       full schedule not yet run to its end
     - lanes-2, release-5
   * - setup
     - -24.4 ps at SS after the tree and -39.6 ps on global-route parasitics,
       -97.1 ps routed on the star floorplan
     - lanes-2, release-5
   * - hold
     - -9.0 ps at FF on global-route parasitics, -224.2 ps at SS and
       -249.3 ps at FF routed on the star floorplan, with hold repair on
       global-route parasitics off because it added buffers without end at
       one scan input (run lanes-1)
     - lanes-2, release-5
   * - core skew
     - 61.4 ps at SS on global-route parasitics, 355.5 ps routed on the star
       floorplan
     - lanes-2, release-5
   * - clock slew
     - 32 clock pins over 60 ps, worst 66.3 ps, on global-route parasitics,
       and 111 pins, worst 499.3 ps at TT, routed on the star floorplan
     - lanes-2, release-5
   * - port register skew
     - 57.5 ps at SS for ``u_prs_egress.rd_sel[3]``, 55.6 ps allowed
     - release-5
   * - slew
     - 1,468 pins over the limit at SS, not traced
     - release-5
   * - clock trunks below M5
     - 424 trunk nets with 933.7 um of wire below M5 beyond pin access,
       where the router takes M4 near clock gates
     - release-5
   * - LVS, DRC and routing rules
     - 2,270 shorts, VDD to VSS among them, 39 of 43 routing rule items and
       20 of 23 DRC rule groups, from the router's unresolved violations and
       around the global router's overflow column of the star floorplan
     - release-5
   * - comparison with the RTL
     - 6,500 registers' next states and 9 macro inputs differed from the RTL.
       Synthesis had re-encoded ``u_chan_seq``'s state and now keeps all
       encodings, which is not yet judged on a final netlist
     - release-5
   * - abstract
     - obstructions over 78.3% of the reserved M6 track length
     - release-5's views
   * - cell count
     - 82,265 cells at synthesis against the requirements' about 48,000,
       which the specification explains (Sizes) and now plans
     - lanes-1

.. list-table:: Allowances and timing exceptions
   :header-rows: 1

   * - allowance
     - where
     - reason
   * - latches ``scan*_lockup*``
     - sign-off configuration
     - scan lockup latches where a chain passes from one clock tree to
       another
   * - constant ``axi_bresp[0]`` and ``axi_rresp[0]``
     - sign-off configuration
     - the slave answers only OKAY (00) or SLVERR (10)
   * - scan ports inserted at layout, compared with ``scan_en`` at 0
     - sign-off configuration
     - scan flops replace the flops after synthesis and the chains are
       stitched after placement
   * - ``rst_n`` and ``ctl_rst_n`` as reset crossings
     - sign-off configuration
     - asynchronous pins, each synchronized on both clocks
   * - ``clk`` and ``ctl_clk`` related
     - sign-off configuration
     - one synchronous system with the same origin
   * - three coverage exclusions in ``chan_seq`` and ``chan_store``
     - sign-off configuration
     - unreachable branches, each with its reason there
   * - ``clk`` to ``fab_clk`` bounded by 1 ns, no hold check
     - func constraints
     - the only such paths are the lockup latches into the fabric stages'
       scan inputs, and the clocks are asynchronous
   * - ``scan_in`` and ``scan_out`` bounded by 1 ns, no hold check, in func
       mode
     - func constraints
     - ``scan_in`` is held and ``scan_out`` is not read while ``scan_en`` is
       low
   * - reset pins bounded by 1 ns, no hold check
     - interface constraints
     - asynchronous inputs that reach only the first stages of their
       synchronizers
