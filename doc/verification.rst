Verification
============

The tile is verified by a self-checking top-level testbench, ``hms_tile_tb``
in ``tb/hms_tile_tb.sv``, written from :doc:`plan` and :doc:`interface` alone.
It sees the design only at its ports. It drives the three clocks, both resets,
the two streams and the AXI4-Lite port, and it checks every output against the
vectors that the reference model writes into ``tests/cases/``. A unit bench of
the FMA pipeline and the reciprocal unit, ``tb/fma_tb.sv``, runs beside it.

Bench structure
---------------

``clk`` runs at the period given by ``+period_ns``. ``ctl_clk`` toggles on every
rising edge of ``clk``, so its rising edges fall on every second ``clk`` rising
edge with the same time origin. ``fab_clk`` runs at 1.000 ns with a phase of
0.237 ns, and it toggles only while fabric traffic is wanted. The stream
inputs change on the ``clk`` falling edge. The AXI4-Lite inputs change on the
``clk`` falling edge in the high phase of ``ctl_clk``, and the resets on the one
in its low phase, so no input changes at an edge of any clock. Monitors sample
every handshake on the rising edge, with the values from before the edge, and
the drivers act on that record at their next edge. The bench therefore does
not depend on whether a ready output is registered.

The bench has these parts, all in one module except the fabric checker:

* a command source that holds a beat until it is accepted, and in the stress
  runs drives random data and a random ``cmd_last`` while ``cmd_valid`` is low;
* a pressure sink that assembles records and compares them with
  ``expect.hex`` by the channel in the header, in any order, for every channel
  whose images were loaded;
* an AXI4-Lite master that runs one access at a time, with optional random
  stalls on ``axi_bready`` and ``axi_rready``;
* protocol monitors on both streams and on the AXI4-Lite port;
* ``fabric_check`` (``tb/fabric_check.sv``), which drives a random 256-bit word
  on every ``fab_clk`` falling edge and compares ``fab_out`` with the word
  sampled two rising edges earlier, in every cycle.

The sink also checks each header on its own: a channel appears once per step,
the step number is the count of finished steps, reserved bits are 0, an error
implies the sticky bit, the pass count is 1 to 4, ``prs_first`` is on beat 0 only and ``prs_last`` only on
the last beat of the 128th record. Without expected pressures it also checks
the pass count against the mode (four passes in fixed-pass mode, convergence
below four passes otherwise).

Checks that run in every run:

* while a pressure beat or an AXI4-Lite response waits for its ready, it stays
  valid and unchanged;
* a write or read response appears only when one is outstanding;
* ``axi_awready`` equals ``axi_wready``;
* from the third ``clk`` edge of a core reset on, ``cmd_ready`` and
  ``prs_valid`` are low, and from the third ``ctl_clk`` edge of a control
  reset on, every AXI4-Lite ready and valid is low (two synchronizer stages and
  the clearing edge).

Nothing is judged before the first reset has acted, except the fabric, which
has no reset.

Conventions taken from the specification
----------------------------------------

After every core reset the ingress drops beats until one with ``cmd_last`` has
passed, so the bench sends one beat with ``cmd_last`` after the initial reset
before the first step's commands. A run that resets the core mid-frame relies
on the end of that frame instead.

The control side answers core accesses with SLVERR while it still sees the core
reset, which lasts a few cycles after the pin is released. We accept SLVERR in
the first 24 ``clk`` cycles after the release and retry. Later accesses must be
OKAY. An access in flight when a core reset starts must be answered. If the
answer to a write is OKAY, the write must have taken effect. If it is SLVERR,
the word may hold the old or the new value, as :doc:`interface` allows.

``LAST_STEP`` is checked against the headers that the sink received: channels
with converged 0 and no error, and channels with an error.

Loading the full images takes 6,656 AXI4-Lite writes, about 133 us of
simulated time. The ``workload``, ``converge`` and ``edge`` runs load all 128
channels and compare every record and the whole final state. The protocol
runs load a sample: the parameter and state records of every fourth
(``backpressure``) or eighth channel (``host``, ``core_reset``, ``ctl_reset``)
and the compliance curves that those channels select. The sampled channels are
compared bit for bit, and the other channels run on whatever the banks hold
and are checked by their headers.

Register bits that the register map does not define are not checked, except in
``ID``, which must read ``0x484D5300`` plus a lane count from 3 to 6.

Runs
----

Each run is one ``+test=`` entry and ends with ``BENCH PASS``. The first failure
prints ``BENCH FAIL`` with the time and the values, then stops through
``$error``. Every wait has a cycle limit, and each run has a watchdog of 1 to
2 ms of simulated time.

.. list-table::
   :header-rows: 1

   * - run
     - what it does and checks
     - covers
   * - ``workload``
     - Loads the ``workload`` case (fixed-pass, one step) by AXI4-Lite, sends the
       128 beats and sets ``CTRL``. Every record is compared bit for bit. Then
       ``STEP_COUNT``, ``LAST_STEP``, ``STATUS`` and all 2,048 state words are
       checked. Prints ``FIGURE step_cycles`` (``clk`` cycles from the ``CTRL``
       write response to the last pressure beat, ``prs_ready`` held high) and
       ``step_start_ns``/``step_end_ns`` for the power window. The fabric runs
       with random traffic throughout.
     - R7, fabric crossing
   * - ``converge``
     - The ``converge`` case, two steps in converging mode with 1 to 4 passes
       and a channel that never converges. Records in completion order, bit
       for bit, ``LAST_STEP`` after each step and the final state.
     - R2
   * - ``edge``
     - The ``edge`` case: equal pressures, dp at and around ``dp_lam``,
       subnormal dp, closed valves, a NaN channel (error flag, old state kept,
       sticky bit), the reverse-dp check valve and a channel pressurized from
       0 bar.
     - R1
   * - ``backpressure``
     - The ``converge`` case with random gaps on ``cmd_valid`` and a random
       ``prs_ready`` (20 to 80% each, set by the seed), both steps queued at
       once and random AXI4-Lite response stalls while loading. Every fourth
       channel bit for bit, all headers, final state of the sampled channels.
     - R2
   * - ``host``
     - SLVERR and no effect for partial or empty strobes, misaligned and
       unmapped addresses (unmapped reads return 0) and read-only registers.
       Refused writes leave the
       staging register alone. A write and a read of one address presented
       together: the read is answered first with the old word. Framing error
       by 128 beats without ``cmd_last``, ``FRAME_ERR`` write-one-to-clear.
       While the first step runs: ``STATUS``, same-value parameter and
       compliance writes (results stay exact), and state writes to an already
       stored channel get SLVERR. Between steps, with run set, state writes get
       SLVERR. A NaN written into one channel's master cylinder capacitance
       between the steps gives that channel an error in the second step
       (one pass, sticky bit, old state with the sticky bit set), and every
       other channel stays exact. After run is cleared, state writes succeed.
     - R5
   * - ``fabric``
     - Random fabric words in every cycle during a step on the memory contents,
       host reads, a core reset and a control reset. At least 3,000 cycles
       checked.
     - fabric crossing
   * - ``core_reset``
     - ``rst_n`` alone mid-frame before any step: the rest of the frame is
       dropped without a framing error, and the next step is exact. Then
       ``rst_n`` alone mid-record, mid-frame and half a ``clk`` cycle after a
       host read is accepted: the read gets SLVERR, the stream ports go low,
       core accesses during the reset get SLVERR and change nothing. After
       release: first access in the first ``ctl_clk`` cycle, run reads 0,
       ``STEP_COUNT`` is 0, the first beat carries ``prs_first`` and the next
       step completes with all headers right.
     - R3, R4
   * - ``ctl_reset``
     - ``ctl_rst_n`` alone during both steps of the ``converge`` case, once with a
       read outstanding and once with a write outstanding. Valid is presented
       during the reset and must not be accepted. No stale response appears,
       the first access in the first ``ctl_clk`` cycle after release is OKAY with
       the right value, ``CTRL`` is unchanged and every record stays exact.
     - R4
   * - ``reset_lengths``
     - Twice: random traffic for a random time, ``CTRL`` = 3, then both resets
       together at exactly their minimum lengths (12 ``clk`` and 8 ``ctl_clk``
       cycles), during a host read.
       Afterwards run is 0, ``STATUS`` is idle and empty, no pressure beat
       appears, the first whole frame is dropped and the second is kept. Then
       each reset alone at its minimum length, asserted at every ``clk`` cycle
       of a host write and of a host read (the transfer length plus two), with
       the response and the register contents checked for consistency and a
       later write and read checked twice.
     - R3, R4
   * - ``replay``
     - After an odd number of requests (the last writes run), ``rst_n`` alone:
       run reads 0 and no response appears. After three requests (the last
       clears ``FRAME_ERR``) and a framing error, ``ctl_rst_n`` alone:
       ``FRAME_ERR`` still reads 1 and ``CTRL`` is unchanged. The same with the
       last request writing ``CTRL``, and with a read as the last request
       before each reset.
     - replay after a one-sided reset

Unit bench
----------

``tests/run_units.sh`` builds ``tb/fma_tb.sv`` with Verilator and runs it. The
bench reads ``tests/cases/fma/fma_vectors.hex`` (five words per vector) and
``rcp_vectors.hex`` (two words per vector). It issues one FMA per cycle and
compares each result 5 cycles later, which is the cycle after the fifth rising
edge counted from the one that samples the operands. It starts one reciprocal
at a time, changes ``x`` to noise after the start cycle and compares the
result in the 16th cycle after the start. A missing or empty file, a
mismatch or a failed build makes the script exit non-zero. The vectors hold
the directed mantissa patterns (all ones, hidden bit only, alternating,
single bits) and random operands of finding R6.

Results
-------

Run on the RTL of the first integration with Verilator 5.046, one run at a
time on a shared machine, ``+period_ns=1.111``. Every run ends with
``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall time
   * - ``workload``
     - 222 us
     - 8.6 s
   * - ``converge``
     - 226 us
     - 5.3 s
   * - ``edge``
     - 226 us
     - 5.4 s
   * - ``backpressure +seed=3``
     - 99 us
     - 2.2 s
   * - ``host``
     - 77 us
     - 1.7 s
   * - ``fabric``
     - 4 us
     - 0.2 s
   * - ``core_reset``
     - 71 us
     - 1.7 s
   * - ``ctl_reset``
     - 75 us
     - 2.7 s
   * - ``reset_lengths +seed=5``
     - 47 us
     - 1.1 s
   * - ``replay``
     - 0.6 us
     - 0.0 s
   * - total
     -
     - 28.7 s

The workload gives ``FIGURE step_cycles 38852`` at three lanes, against the
budget of 45,000 cycles. A host access takes 18 (write) to 20 (read) ``clk``
cycles from its request to its response. The same runs also pass with every
register and memory started at random values (Verilator ``--x-initial unique``,
two seeds), and ``backpressure`` and ``reset_lengths`` pass with six further
seeds. The unit bench passes on all 26,336 FMA and 20,868 reciprocal vectors.
