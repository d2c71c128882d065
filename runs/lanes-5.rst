lanes-5: the outline of the frozen netlist, and the ECO in rounds
=================================================================

Run lanes-5 takes the netlist of lanes-4 (same synthesis and scan keys,
copied with the build folder's first two stages) through the flow again
from the floorplan, with ``make eco THREADS=8``, for the misses of the
lanes-4 sign-off:

* the floorplan keeps the frozen netlist's core of 316.44 by 158.22 um,
  so the die is 52,136 um2 against the outline's 52,140 (lanes-4 sized
  its core from its own netlist and its die of 52,311 um2 failed);
* the tree stage's latency trim is a procedure of its own, with the same
  result on lanes-4's placement (11 buffers, 50.2 ps before the last
  round), and each ECO round trims the clock again on its extraction, in
  one round with a window of 65 ps at SS;
* the ECO runs two rounds, each on the extraction of the database before
  it, each route attempt in a session of its own, with a 20% slew margin
  on design repair and the driver of each pin still over the slew limit
  given twice its drive.

The floorplan of lanes-5 fills the fixed core to 52.1%:

.. code-block:: text

   cells 14308.5 um2, macros 11797.6 um2, core 316.44 x 158.22 um, utilization 52.1%

The tree stage (23:41 to 00:00):

.. code-block:: text

   clk spread at SS before trim round 0: 95.3 ps
   clk spread at SS before trim round 2: 49.9 ps
   clk trim: 48 buffers
   ctl_clk delay: 11 buffers of 22.8 ps, 11.9 ps before clk at SS, was 256.0 ps
   [INFO RSZ-0032] Inserted 4048 hold buffers.
   slack SS  clk       setup 4.1 ps  hold 12.3 ps
   slack FF  clk       setup 247.1 ps  hold 1.7 ps
   clock routes: clk      SS  spread  60.7 ps, latency 411.5 to 472.3 ps
   clock routes: clock pin slew worst 93.3 ps, 28 pins over 60 ps
   clock drivers resized above 50 ps: 40

The global-route stage (to 00:15) removed its overflow in ten extra passes
(six in lanes-4) and ended with none on any layer:

.. code-block:: text

   global route: clk      SS  spread  71.1 ps, latency 409.9 to 481.0 ps
   global route: clk      FF  spread  57.5 ps, latency 246.1 to 303.7 ps
   global route: clock pin slew worst 69.1 ps, 9 pins over 60 ps
   hold_pin: 102 scan inputs given a delay cell
   slack SS  clk       setup 15.7 ps  hold 3.5 ps
   slack FF  clk       setup 243.9 ps  hold -9.2 ps

The clock is worse than in lanes-4 at every step (95.3 against 66.4 ps
before the trim, 71.1 against 54.9 ps on global routes at SS), and every
clock pin over 60 ps lies on a register-file word clock. With the 27 ps
that routing added in lanes-4, the routed spread at SS would be near
98 ps, which the ECO's trim has to take down to its window. Detailed
routing on 8 threads ended its first pass with 59,528 violations at 00:53
(59,205 in lanes-4) and was in its second pass when the session ended;
the stop ends it, and the next session resumes the run from the
global-route stage.
