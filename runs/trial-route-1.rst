trial-route-1: clock trees on the stitched design, global route not converged
=============================================================================

The build folder of trial-place-2 (commit c6c0f21 from synthesis to global
placement) was carried on with the working tree of commit 2a34f95 on 6
threads: scan stitching, detailed placement with setup repair, the clock tree
stage and global route. The global placement was reused, since the only
input that changed since it ran was the functional SDC's handling of the
scan ports, which the placer does not read. The clock tree stage ran from a
scratch copy of ``flow/cts.tcl`` whose report printed the macro clock slew
miss instead of stopping (the committed stage does the same now), with
``fab_clk`` declared asynchronous in the session.

Stitching and placement
-----------------------

The stitching stage made eight chains of 2,491 flops with three lockup
latches. Detailed placement then started from -207.6 ps at the SI pin of a
``fab_clk`` flop, a chain path from the core clock through a lockup latch
that the session timed at the functional clocks. That is why the placement
and routing sessions now declare ``fab_clk`` asynchronous. The functional
paths were repaired to within a few picoseconds.

Clock trees
-----------

::

    latency clk      SS  all         19343 sinks, min  450.0, mean  498.2, max  566.2, spread 116.2 ps
    latency clk      FF  all         19343 sinks, min  258.3, mean  291.3, max  321.1, spread  62.8 ps
    macro clock pin gen_prm_bank[0].u_prm_bank.u_macro/clk slew 86.8 ps
    macro clock pin gen_prm_bank[3].u_prm_bank.u_macro/clk slew 79.0 ps
    [INFO RSZ-0046] Found 12776 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13236 hold buffers.
    slack SS  clk       setup -0.2 ps  hold -42.6 ps
    slack FF  clk       setup 273.7 ps  hold -46.6 ps

Compared with route-1 on the unstitched first placement, the spread grew
from 86 to 116 ps and the hold buffers from 2,489 to 13,236. The chains add
a hop from every flop's output straight to the next flop's scan input, which
we expect to be most of the new hold endpoints; the endpoints were not
counted by kind. The two slow macro clock pins are those of the outermost
parameter banks, at the west and east ends, which are farthest from the
logic that the placer drew to the middle (see the layout picture). Where
their clock gates were placed was not read. Hold repair stopped at -47.3 ps
on a command-ingress register.

Global route
------------

With every clock net held to M5 to M7, as the stage script does, the router
was still removing overflow at extra iteration 11 after 20 minutes, and the
run was stopped. The same database routed in a session without the clock
constraints, where the router found no clock net and so routed every net,
the clock nets included, on M2 to M7, ended without overflow after 12 extra
iterations in 12.4 minutes. ::

    M6             1058565        379149           35.82%             0 /  0 /  0
    Total          8400486       2318262           27.60%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1529979 um

So the restriction is the cause, and it is stricter than the rule, which
asks for the trunk nets on M5 to M7 and leaves the leaf nets to the
registers and macros free. The next run must hold only the trunk nets there.
The router takes its clock nets from the timing graph, and a try that marked
the 612 nets ending on register and macro clock pins as signal nets still
found all 3,546 clock nets, so the layer range has to be set per net in
another way.

Next fixes
----------

- Hold only the trunk nets to M5 to M7 in global route.
- Place each macro's clock gate beside its macro before the tree, if the
  gates of the slow pins prove to be far from them.
- Balance the gated branches of ``clk`` against the free ones closer than
  the builder does, for the 80 ps skew.

What was not checked
--------------------

Detailed routing, extraction, GDS, the views and the sign-off run. Timing
here uses placement parasitics.
