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
0.237 ns, and it toggles only in the runs that carry fabric traffic. We drive
every input on the falling edge of its own clock and sample the outputs 1 ps
later, so a transfer is decided before the rising edge on which it happens.
Resets change only on ``clk`` falling edges that are not ``ctl_clk`` edges.

The bench has these parts, all in one module except the fabric checker:

* a command source that holds a beat until it is accepted and drives random
  data and a random ``cmd_last`` while ``cmd_valid`` is low;
* a pressure sink that assembles records and compares them with
  ``expect.hex`` by the channel in the header, in any order;
* an AXI4-Lite master that runs one access at a time, with optional random
  stalls on ``axi_bready`` and ``axi_rready``;
* protocol monitors on both streams and on the AXI4-Lite port;
* ``fabric_check`` (``tb/fabric_check.sv``), which drives a random 256-bit word
  on every ``fab_clk`` falling edge and compares ``fab_out`` with the word
  sampled two rising edges earlier, in every cycle.

The sink also checks each header on its own: a channel appears once per step,
the step number is the count of finished steps, reserved bits are 0, an error
implies the sticky bit, ``prs_first`` is on beat 0 only and ``prs_last`` only on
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
the first 24 ``clk`` cycles after the release, and we require that such an
access had no effect. Later accesses must be OKAY. An access in flight when a
core reset starts must be answered. If the answer is OKAY, the access must have
taken effect, and if it is SLVERR, it must not have.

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
       once and random AXI4-Lite response stalls while loading. Records bit for
       bit, state sampled on every third channel.
     - R2
   * - ``host``
     - SLVERR and no effect for partial or empty strobes, misaligned and
       unmapped addresses (unmapped reads return 0). Refused writes leave the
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
       ``rst_n`` alone mid-record, mid-frame and one ``clk`` cycle before a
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
       together at exactly 8 cycles of their own clock, during a host read.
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

Not yet run against the RTL.
