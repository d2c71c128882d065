Integration notes
=================

These notes are for the chip team that places the four Amadora-HMS tiles.
They state what the tile assumes of the chip and what it delivers.

Clocks
------

* ``ctl_clk`` must be ``clk`` divided by two, with its rising edges on every
  second rising edge of ``clk`` at the tile's pins. The tile times the two as
  one synchronous 2:1 system from the same origin. The allowed misalignment at
  the pins is the clock uncertainty that the tile's constraints hold back for
  hold (8 ps) on the ``clk`` to ``ctl_clk`` paths; a larger offset must be
  added to the tile's uncertainty and timed again.
* ``fab_clk`` is asynchronous to both and runs only the two fabric stages.
* Port budgets count from the mean clock arrival at the tile's port registers.

Resets
------

Both resets are asynchronous at the pins and synchronized inside. Hold
``rst_n`` low for at least 12 ``clk`` cycles and ``ctl_rst_n`` for at least 8
``ctl_clk`` cycles, with the clocks running. Either may be asserted alone.

Scan
----

The flow stitches every flip-flop into eight chains of 2,491 flops, from
``scan_in[k]`` to ``scan_out[k]`` (runs trial-route-1 and release-2). Shift with
``scan_en`` high, both resets held inactive and the three clocks in phase
(the ``shift`` mode, 10 ns). Every flop has an inverting output, so each chain
of 2,491 flops delivers its data inverted. Three chains pass
from the ``clk`` tree into the ``ctl_clk`` or ``fab_clk`` tree through a
lockup latch. Capture patterns are not part of the tile's deliverables yet.
In functional mode the scan ports have no budget, only a 1 ns bound, because
``scan_in`` is not used and ``scan_out`` is not read while ``scan_en`` is low.

Power
-----

The chip's bump map is not known yet. The tile's IR-drop analysis feeds each
rail at bump sites on a 50 um pitch, each on 16 um of M9 strap. The tile's
own static drop must stay within 2.5% of the supply per rail; in the chip
this budget is shared with the levels above, whose drops add.

The SRAM power figures (1.5 mW per ``fakeram_256x128``, 1.0 mW per
``fakeram_256x64``, 0.6 mW per ``fakeregfile_128x64``) are estimates, as is
every figure that rests on the macros' typical-only Liberty.

Routing
-------

Signals use M1 to M7 and power M8 and M9. One track in four on M6 and M7 is
left free for chip routing over the tile.

Hand-off views
--------------

``make views`` builds the GDS, LEF, Liberty per corner (each corner in a
session of its own), the netlist, SPEF and SDC of the routed tile.
