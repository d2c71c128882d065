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

The run was still in its early stages when the session ended; the next
session resumes it from the last stage made.
