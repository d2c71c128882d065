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
the banks. Run lanes-3 routed the present floorplan to the end of the
router's schedule and ran the sign-off command and the project's own checks
on its final database. The figures below come from that run, each marked as
such.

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
   * - routed setup slack at SS, ``clk``, ``ctl_clk``, ``fab_clk``
     - -75.9 ps, +494.6 ps, +143.2 ps
     - sign-off ``slack`` of lanes-3
   * - routed hold slack in func mode at SS and FF, worst of the three clocks
     - -6.4 ps, -13.1 ps
     - sign-off ``slack`` of lanes-3
   * - routed ``clk`` skew at SS, TT and FF (80 ps allowed)
     - 79.5 ps, 58.4 ps, 47.8 ps
     - core skew script of lanes-3
   * - routed clock pins over 60 ps of slew at TT
     - 4, worst 64.9 ps
     - sign-off ``clocks`` of lanes-3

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
  that way, or one whose response a control reset dropped, may or may not
  have taken effect and must be written again.
* While the control reset is in effect, every AXI4-Lite ready and valid is
  low and the solver runs on.
* After a core reset the command ingress drops beats until one with
  ``cmd_last`` has passed. The command source must finish the frame that it
  was sending, or send one beat with ``cmd_last``, before the next step's 128
  beats.
* The first access after either reset may come in the first cycle after it
  ends. The control side sees the core reset through its own synchronizer,
  so core accesses get SLVERR until at most three ``ctl_clk`` cycles after
  ``rst_n`` rises.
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
its port registers. On lanes-3's routed tile the sign-off command measured
that delay, as the mean arrival at the port registers, at 452 ps for
``clk``, 422 ps for ``ctl_clk`` and 290 ps for ``fab_clk`` at SS, and at
275, 253 and 178 ps at FF. It will be in the clock tree arcs of the
hand-off views' Liberty models. The sign-off command also holds the port
registers of each clock close to their mean arrival (55.6 ps for ``clk``).
On the routed tile of lanes-3 none of the 271 port registers of ``clk``
missed that, and the farthest lay 21.5 ps from the mean at SS.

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

On lanes-3's routed tile ``fab_clk`` meets setup with +143.2 ps at SS, the
worst path running from stage 2 to ``fab_out``. It misses hold by 6.4 ps at
SS and 13.1 ps at FF from ``fab_in[226]`` into stage 1. Its insertion delay
is given under Port budgets.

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
signal wire overlaps a reserved track's wire width. On lanes-3's final
database this passed, with no signal net among 80,624 shapes on M6 and M7,
none of 9,912 supply shapes and via landings and none of 665 pin shapes on a
reserved track.

The abstract of the hand-off views shows these tracks as free. The abstract
writer bloats each shape by ten pitches, which would cover most of them, so
the flow replaces its M6 and M7 obstructions by the tile's own shapes,
merged along each track and kept clear of the reserved tracks. On lanes-3's
views the obstructions covered 15.2% of M6 and 2.6% of M7 and none of the
203,683 um of reserved M6 track or the 203,663 um on M7, and the abstract
was 6.2 MB.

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

The strap counts are those of the conformance report on lanes-3's final
database.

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
     - 1.94%, 13.6 mV
     - sign-off ``ir`` of lanes-3
   * - static drop, VSS (2.5% allowed)
     - 2.12%, 14.9 mV
     - sign-off ``ir`` of lanes-3
   * - power
     - 41.3 mW
     - sign-off ``power`` of lanes-3
   * - macros in the IR analysis
     - 17.2 mW
     - the locked limits

All four figures are estimates, because they rest on the macro figures and
on the macros' typical-only Liberty.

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
     - 2,523 flops in chains 0 and 1 and 2,522 in the other six, 20,178 in
       all, flushed in 2,780 shift cycles
     - lanes-3
   * - lockup latches
     - 3, in chains 2 and 6 into ``fab_clk`` and in chain 4 from ``ctl_clk``
       into ``clk``
     - lanes-3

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
even length does not. On lanes-3 chains 0 and 1 delivered their data
inverted and the other six did not.

In func mode ``scan_in`` is not used and ``scan_out`` is not read, and the func
constraints only bound them by 1 ns with no hold check. The RTL ties
``scan_out`` low, and the stitched netlist drives it from the last flop of its
chain. The scan shift simulation flushed all eight chains of lanes-3's final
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
the chip must not derate the tile's checks (``-cell_check``). Run lanes-3
built the views from its final database. On those views the pins, the
outline and the netlist matched the layout, and the abstract kept the
reserved tracks open but left a few of the tile's M6 and M7 shapes outside
its obstructions (see Open and waived items). On lanes-3's routed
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
     - SIGNOFF FAIL, 21 checks passed, ``rtl``, ``routing``, ``drc``,
       ``lvs`` and ``clocks`` failed and ``slack`` and ``electrical`` open.
       ``routing``, ``drc`` and ``lvs`` failed only on pending rows under
       which nothing fails any more
     - lanes-3
   * - detailed route
     - no violation and no unrouted net after the router's full schedule,
       which ended after its tenth pass (59,591 violations after the first)
     - lanes-3
   * - setup
     - -75.9 ps at SS routed, 33 endpoints, 19 of them from a lane's operand
       select into the store's write data
     - lanes-3
   * - hold
     - -6.4 ps at SS, -8.8 ps at TT and -13.1 ps at FF routed in func mode
       (225 endpoints at FF), worst at ``fab_in[226]``, and -44.2 ps at SS in
       shift mode from ``scan_in[5]``, with the ECO stage off and hold repair
       on global-route parasitics off because it added buffers without end at
       one scan input (run lanes-1)
     - lanes-3
   * - core skew
     - 79.5 ps at SS routed, 80 ps allowed, passed
     - lanes-3
   * - clock slew
     - 4 clock pins over 60 ps at TT routed, worst 64.9 ps in lane 0's
       register file
     - lanes-3
   * - port register skew
     - passed, worst 21.5 ps at SS for ``u_prs_egress.prs_data[68]``,
       55.6 ps allowed
     - lanes-3
   * - slew
     - 115 pins over 320 ps at SS and 33 at TT and FF, worst 7.476 ns on the
       constant net that one tie cell drives to 272 loads (1.38 pF)
     - lanes-3
   * - clock trunks below M5
     - 426 of 1,266 trunk nets with 2,374.89 um of wire and 2,193 via
       landings below M5 beyond pin access, not traced
     - lanes-3
   * - LVS, DRC and routing rules
     - passed, with no short or open, no routing rule item and no DRC marker
       beyond the 15 rule classes that stock blocks break too (51,762
       markers in those, on 113 of the 561 windows)
     - lanes-3
   * - comparison with the RTL
     - 7 of 20,199 registers' next states differ from the RTL
       (``u_chan_seq.converged[0]`` and ``[2]``, ``failed[0]`` and ``[2]``,
       ``u_chan_store.converged`` and two more), and 6 RTL registers of
       ``u_cond_unit.u_rsqrt.partial_sum`` have no partner, not traced.
       All 2,608 macro inputs are equal
     - lanes-3
   * - abstract
     - 0.148 um2 of the tile's M6 shapes and 0.001 um2 of M7 outside the
       obstructions, none of the reserved track length covered
     - lanes-3's views
   * - cell count
     - 82,245 cells at synthesis against the requirements' about 48,000,
       which the specification explains (Sizes) and now plans
     - lanes-3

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
