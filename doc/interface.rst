Amadora-HMS interface
=====================

The tile has two streams on the core clock, an AXI4-Lite slave on the control
clock, the fabric pass-through on its own clock and the scan ports. Every
stream and AXI4-Lite port is registered next to its pin. Valid/ready
transfers happen on a rising edge where both are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - north
     - command beat valid
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - north
     - tile accepts a beat
   * - ``cmd_last``
     - in
     - 1
     - ``clk``
     - north
     - last (128th) beat of a step
   * - ``cmd_data``
     - in
     - 128
     - ``clk``
     - north
     - command beat
   * - ``prs_valid``
     - out
     - 1
     - ``clk``
     - north
     - pressure beat valid
   * - ``prs_ready``
     - in
     - 1
     - ``clk``
     - north
     - receiver accepts a beat
   * - ``prs_first``
     - out
     - 1
     - ``clk``
     - north
     - first beat of a record
   * - ``prs_last``
     - out
     - 1
     - ``clk``
     - north
     - last beat of the last record of a step
   * - ``prs_data``
     - out
     - 128
     - ``clk``
     - north
     - pressure beat
   * - ``ctl_clk``
     - in
     - 1
     -
     - south
     - control clock, 450 MHz, ``clk`` divided by two
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - south
     - control reset, active low
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - in, out, in
     -
     - ``ctl_clk``
     - south
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``ctl_clk``
     - south
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``ctl_clk``
     - south
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - in, out, in
     -
     - ``ctl_clk``
     - south
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``ctl_clk``
     - south
     - read data
   * - ``fab_clk``
     - in
     - 1
     -
     - west
     - fabric clock, 1.0 GHz, asynchronous
   * - ``fab_in``
     - in
     - 256
     - ``fab_clk``
     - west
     - fabric segment in
   * - ``fab_out``
     - out
     - 256
     - ``fab_clk``
     - east
     - fabric segment out, ``fab_in`` two ``fab_clk`` edges later
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - scan chain outputs (0 in the RTL, stitched by the flow)

Port budgets, counted from the mean clock arrival at the port registers:
command stream 450 ps, pressure stream 600 ps, ``fab_in`` 500 ps,
``fab_out`` 450 ps, AXI4-Lite 1,100 ps, scan 3.0 ns in ``shift`` mode.

Command stream
--------------

A step's commands are 128 beats, channel 0 first, with ``cmd_last`` on beat
127. The ingress writes them into the command buffer of the step. There are
two buffers, for even and odd steps. A buffer is full once its 128th beat is
accepted and free again when the step that used it has finished, so
``cmd_ready`` is low while both are full. Steps are numbered from 0 after
reset.

Framing: a beat with ``cmd_last`` before beat 127 discards the partial
buffer and raises the framing error flag, and the next beat starts a new
buffer. Beat 127 without ``cmd_last`` does the same, and the ingress then
drops beats up to and including the next one with ``cmd_last``. After a core
reset the ingress drops beats in the same way, and a beat transferred at the
clock edge where the reset takes effect is dropped with the partial buffer.

``cmd_ready`` comes from a register, so one beat beyond the 128th can be
accepted while the other buffer is still full. It is held at the pins, not
lost, until a buffer is free. When that beat is misframed, the framing error
flag rises once a buffer is free and the ingress takes the beat.

The source may lower ``cmd_valid`` before its beat is transferred, and change
the beat meanwhile.

Pressure stream
---------------

Each channel sends one record of three beats when it ends. ``prs_first`` is
high on the first beat of each record. ``prs_last`` is high on the third beat
of the step's last record. Records leave in completion order, not channel
order, and of two lanes that end in the same cycle the lower-numbered lane's
record leaves first. The header says which channel a record belongs to. A
receiver starts a record at ``prs_first`` and discards any record that it had
not completed. While ``prs_ready`` is low, ``prs_valid``, ``prs_first``,
``prs_last`` and ``prs_data`` hold until the beat is taken.

A step finishes at the ``clk`` edge at which the last beat of its last
record enters the pressure egress. STATUS, STEP_COUNT and LAST_STEP show the
finished step from that edge on, and its command buffer is free from the
next. The egress holds at most seven beats, so up to seven beats of the step
can leave after it has finished.

.. list-table:: Pressure record
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - 6:0
     - channel
   * - 0
     - 10:8
     - passes run (1 to 4)
   * - 0
     - 11
     - converged
   * - 0
     - 12
     - error in this step (NaN or infinity)
   * - 0
     - 13
     - sticky error after this step
   * - 0
     - 31:16
     - step number, low 16 bits
   * - 0
     - 63:32, 95:64, 127:96
     - pressures of circuit 0 nodes 0, 1, 2
   * - 1
     - 31:0 to 127:96
     - pressures of circuit 0 nodes 3, 4, circuit 1 nodes 0, 1
   * - 2
     - 31:0, 63:32, 95:64
     - pressures of circuit 1 nodes 2, 3, 4
   * - 2
     - 127:96
     - 0

Other header bits are 0. Pressures are binary32 in bar. With an error the
pressures are those of the failing pass.

Fabric
------

``fab_out`` equals ``fab_in`` as sampled two rising ``fab_clk`` edges
earlier. The stages have no reset.

AXI4-Lite
---------

The slave handles one transaction at a time. It takes the next one at a
``ctl_clk`` edge at which it is free, which is after the previous response
has been accepted, and a read waiting then goes first. A write is waiting
when both its address and its data are valid, and ``axi_awready`` and
``axi_wready`` rise together. Accesses are 32 bits wide. A write with
``axi_wstrb`` other than 4'hF, or an access to an address with bits 1:0 not
zero, gets SLVERR and changes nothing. An address that maps to nothing also
gets SLVERR. A read answered with SLVERR returns 0. ``axi_bresp`` and
``axi_rresp`` are OKAY (2'b00) or SLVERR (2'b10).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x0000
     - CTRL
     - RW
     - bit 0 run, bit 1 fixed-pass mode, both 0 after core reset. A step
       samples the mode when it starts. Clearing run lets a step in progress
       finish and starts no other.
   * - 0x0004
     - STATUS
     - RO
     - bit 0 busy (a step in progress), bit 1 idle (run is 0 and no step in
       progress), bit 2 command buffer of even steps full, bit 3 that of odd
       steps full
   * - 0x0008
     - STEP_COUNT
     - RO
     - steps finished since core reset
   * - 0x000C
     - LAST_STEP
     - RO
     - bits 7:0 channels not converged, bits 15:8 channels with an error,
       in the last finished step, 0 after core reset
   * - 0x0010
     - FRAME_ERR
     - RW1C
     - bit 0 framing error seen, cleared by writing 1. It is 0 after core
       reset, and the beats that the ingress drops after a core reset do not
       set it.
   * - 0x0014
     - ID
     - RO
     - 0x484D_5300 plus ``NUM_LANES``
   * - 0x2000 to 0x3FFF
     - state
     - RW
     - word w of channel ch at 0x2000 + 64 ch + 4 w
   * - 0x4000 to 0x7FFF
     - parameters
     - RW
     - word w of channel ch at 0x4000 + 128 ch + 4 w
   * - 0x8000 to 0x9FFF
     - compliance
     - RW
     - half h of segment word a of wheel w at 0x8000 + 2048 w + 8 a + 4 h

Bits that a register does not define read 0 and are ignored on writes.
Writes to the read-only registers get SLVERR and change nothing. Control and
status registers are in the core domain, so they read SLVERR while the core is
in reset.

Bank access rules
~~~~~~~~~~~~~~~~~

A read returns the 32-bit part of the bank word. Writes are atomic per bank
word. A write to any part but the top 32 bits of a bank word goes to one
staging register, which is shared by all banks and holds the lower parts. The
write of the top part commits the whole bank word, built from the staging
register and the new data. A host writes the parts of a bank word in
ascending address order, so the state and compliance banks take two writes
and the parameter banks four.

Where requests meet:

* Host and solver on a single-port bank (parameter, compliance): the solver's
  read goes first and the host access waits. A compliance access also waits
  while the front end works on a channel, from the channel's first bank reads
  until its coefficients are in the next-channel buffer, because the channel
  reads the found segment word more than once and must see one version of it.
  A host write takes effect at the channel's next load. A channel record that spans several bank words can be
  loaded with some words old and some new.
* State writes are accepted only while STATUS.idle is 1. Otherwise they get
  SLVERR and change nothing. Setting run while a host write is in flight is
  ordered by the host port: requests are handled one at a time in arrival
  order.
* Host read and store on one state address in one cycle: the host may see the
  old or the new word; the order is free. The store writes a channel's
  record one bank word at a time over 12 cycles, so reads of several words
  of a channel that meet its store can see some words old and some new.
* Read and write of one address in one cycle on a two-port bank: the read
  returns the old word in the project's macro model; the design never issues
  both from the solver.
* The ingress's write into a buffer and the load unit's read of it never meet,
  because a step reads only a full buffer and the ingress writes only a free
  one.
* Commands for a step that is still being solved go into the other buffer.
  With both full, ``cmd_ready`` is low.

Resets at the ports
-------------------

Each reset acts at the edges of its own clock, ``rst_n`` at those of ``clk``
and ``ctl_rst_n`` at those of ``ctl_clk``. It acts from the third edge after
its pin falls until the second after it rises, each one edge later when the
pin changes too close to an edge for the first synchronizer stage to see it.
Meanwhile the readies and valids that the tile drives on that clock are low:
``cmd_ready`` and ``prs_valid`` for the core reset, every AXI4-Lite ready and
valid for the control reset. During a control reset the solver runs on.
``rst_n`` must be held low for 12 ``clk`` cycles and ``ctl_rst_n`` for 8
``ctl_clk`` cycles. The first access after a reset may come in the first
cycle after it ends.

The control side sees the core reset through its own synchronizer on
``ctl_clk`` and answers core accesses with SLVERR while it sees it. This
applies to an access outstanding when the reset came, and to core accesses
until at most three ``ctl_clk`` cycles after ``rst_n`` rises. An access that
the control side refuses before passing it to the core changes nothing, and
the host must repeat it.

Two kinds of write may or may not have taken effect, because the core can
have executed them before a reset cut their response: a write answered with
SLVERR because the core reset came while it was outstanding, and a write
whose response a control reset dropped. The host must write either again. A
write refused for any other reason changes nothing.

A core reset during a step can cut the store of a channel, which writes the
state record one bank word at a time over 12 cycles. That channel can then
hold some bank words of the cut step and some of the step before. A channel
whose pressure record of the cut step the host has received was stored
whole. Before setting run again, the host must write the state record of
every other channel, or of all channels, from its own copy.
