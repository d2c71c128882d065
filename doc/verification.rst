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
  whose images were loaded (with ``circuits.hex`` in ``curve_rewrite``), and
  that can hold ``prs_ready`` low for long stretches (see ``backpressure``);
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
reset, at most three ``ctl_clk`` cycles after the pin is released. We accept
SLVERR in the first 24 ``clk`` cycles after the release and retry, so the bench
does not hold the design to that bound. Later accesses must be OKAY. An access in flight when a core reset starts must be answered. If the
answer to a write is OKAY, the write must have taken effect. If it is SLVERR,
the word may hold the old or the new value, as :doc:`interface` allows.

``LAST_STEP`` is checked against the headers that the sink received: channels
with converged 0 and no error, and channels with an error.

Loading the full images takes 6,656 AXI4-Lite writes, about 133 us of
simulated time, and ``edge`` adds 640 writes for its five extra curves. The
``workload``, ``converge`` and ``edge`` runs load all 128 channels and compare
every record and the final state. The final state is read as words 10 to 15
of every channel, and words 0 to 9 (the pressures, which the records carry as
well) of every fourth channel and of each channel whose last record had an
error, since that state keeps the old pressures. This leaves out 960 reads a
run, about 19 us. The protocol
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
       ``STEP_COUNT``, ``LAST_STEP``, ``STATUS`` and the final state are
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
       0 bar. Then an infinite and a NaN ``dp_lam`` (rsqrt of infinity and of
       NaN), a master cylinder capacitance of 3e38 at 0 and 20 bar (reciprocal
       flushed to zero, ``cap * pn`` overflowing), a turbulent inlet with
       ``k`` = 0 and NaN (halving a zero and a NaN), a NaN caliper pressure,
       and the 64 compliance probe channels described under Mutants.
     - R1
   * - ``backpressure``
     - The ``converge`` case with random gaps on ``cmd_valid`` and a random
       ``prs_ready`` (20 to 80% each, set by the seed), both steps queued at
       once and random AXI4-Lite response stalls while loading. In the first
       16 records of every 64, ``prs_ready`` is held low for 400 cycles after
       beat 1 of each record, and at record 40 of every 64 for 1,000 cycles
       after beat 0 or 2. Every fourth channel bit for bit, all headers, final
       state of the sampled channels, and at least one stall per four records.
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
   * - ``curve_rewrite``
     - Two steps in converging mode on the first 32 channels of the
       ``workload`` case, with every wheel on curve 0. While each step runs,
       the host writes one segment word of wheels 0 to 3 in turn, back to
       back, alternating between two words from one round to the next. Each
       record must fit one version of each wheel's word (see below), some
       circuit must take a written word, and every wheel reads back the last
       word written.
     - R5

Compliance rewritten during a step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host write to a compliance bank word is atomic and takes effect at the
channel's next load. A channel therefore sees each wheel's segment word as one
version, the one whose ``p_lo`` its search compared, and uses that word's
``cap`` in both the diagonal and the node term. ``curve_rewrite`` checks this
in two cases. In both, segment 0 of curve 0 starts as (+0, 1.5), and the
segments that no search reaches start at +infinity with a capacitance of 8.

* ``rewrite_terms`` rewrites segment 0 as (+0, 0.25) and (+0, 2.75). Every
  search ends at segment 0, so a wheel may take 1.5, 0.25 or 2.75. A channel
  that uses one capacitance in the diagonal and another in the node term fits
  none of these.
* ``rewrite_search`` starts segment 8 at (+0, 0.25) and rewrites it as
  (+infinity, 2.75) and back. The caliper pressures are at or above +0, so the
  old word ends the search at segment 8 with 0.25 and the new word at segment
  0 with 1.5. A channel that takes 2.75 compared one version and read the
  other.

A wheel belongs to one circuit, and a circuit's pressures depend only on its
own coefficients and its own check-valve bits. ``python3 -m model.gen``
therefore solves each circuit of the 32 channels once for every pair of
versions of its two wheels, 9 pairs in ``rewrite_terms`` and 4 in
``rewrite_search``. ``circuits.hex`` holds, per channel, circuit and pair, the
five pressures and the pass in which the circuit's check valves settle (5
when none of four does). The channel's pass count is the later of its
circuits' settling passes, at most 4, and it converged when both settled. The
generator confirms this on the first four channels against the whole-channel
model for every choice of the four wheels' versions. ``rewrite.hex`` holds the
channel count, the versions per wheel, the segment, the ``CTRL`` value, the
two written words and curve 0 as loaded.

The bench loads the parameter and state records of channels 0 to 31, with the
curve fields of parameter word 29 set to 0, and curve 0 of every wheel. The
other channels run on whatever the banks hold and are checked by their
headers. A record fits when each circuit's pressures equal those of one pair
and the pass count and converged bit are those of some fitting pair of each
circuit, with no error and no sticky bit. The writes stop once the 32 records
are in. Between the cases a core reset ends the first step, and the state
records and the curves are loaded again, while the parameter banks keep their
contents. Records that fit no choice are printed as they arrive, and the run
fails after the second step with both cases' counts, so that one run shows
both.

With host compliance accesses held off only in the cycles of a solver read
of that bank (``host_port`` of commit ebc20d9), the run fails in both cases.
At three lanes it prints the line below, and at six lanes 5 and 16 channels
fit no choice.

.. code-block:: text

   BENCH FAIL 61774.933 ns curve_rewrite: curve rewritten while running: rewrite_terms: 4 of 32 channels fit no choice of versions (channels 1 9 17 25); rewrite_search: 17 of 32 channels fit no choice of versions (channels 0 2 6 5 9 8 11 13 15 18 20 22 23 24 27 29 31);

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

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and a mutant counts as caught when a run fails or hangs. The
draw on the RTL of the first integration caught 25 of the 30, against 26
needed. We traced each survivor to the behaviour that it breaks and changed
the bench or the ``edge`` case where a run could see it.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it breaks
     - answer
   * - ``same`` of a level-1 group (bits 11:10) stuck at 0 in the comparator
       of wheel 3 of the compliance unit
     - the search step at a start pressure that equals the caliper pressure
       above bit 11 and is larger in bits 9:8; every start pressure had zero
       low bits and none was negative
     - compliance probes in ``edge``
   * - slot bit 5 stuck at 1 in the conductance unit's decode of slot 40 for
       ``b_word``
     - nothing, see below
     - equivalent
   * - a leaf input of a lane FMA's leading-zero count stuck at 0
     - normalization of a sum whose leading one falls on that bit (bit 41 of
       the 64-bit count)
     - open, see below
   * - ``wr_sel[0]`` held at 1 in a cycle without a push, egress FIFO
     - a push with three or more beats queued also overwrites the beat three
       places back; no run queued more than two
     - long stalls in ``backpressure``
   * - test enable of the clock gate of store result 2 inverted
     - result 2 takes result 3 in every cycle, which shows only while beat 0
       of a record waits for the FIFO; the FIFO never filled
     - long stalls in ``backpressure``

Compliance probes
~~~~~~~~~~~~~~~~~

Curves 4 to 8 of every wheel are loaded in ``edge`` only. Segment 8, the first
probe of the search, starts at A = 0x42555555 (curve 4), B = 0x3DAAAAAA
(curve 5, the complement of A in bits 30:0), -A (curve 6), -B (curve 7) and
the tiny -1.76e-38 (curve 8, exponent field 1). Each wheel meets 64 first
comparisons, one in each probe channel:

* the start pressure itself at A and at -A;
* for each of bits 0 to 30, a positive pressure that differs from A or B in
  that bit alone and is smaller;
* for each of bits 0 to 30, a negative pressure that differs from -A, -B or
  the tiny start in that bit alone and is larger in magnitude.

Together they drive every node of the comparator tree to both values where it
decides the result, and both sign cases that use ``equal``. A raised exponent
bit uses the tiny start, because from -A it gives pressures of up to 3e37 bar,
at which the caliper capacitance no longer shows in the solved pressure. The
probe pressures stay between -107 and 53 bar.

Long stalls
~~~~~~~~~~~

A stall that starts after beat 1 of a record leaves beat 2 in the output
register, so the six FIFO entries fill with two whole records and the store
waits with beat 0 of the third. A stall after beat 0 or beat 2 leaves the
store waiting on beat 2 or beat 1. Stalling again after beat 1 of every
following record keeps the alignment, so every record that meets a full FIFO
waits with its beat 0. Only the sampled channels are compared bit for bit and
most of the others end with an error, so such a wait must often fall on a
sampled channel. A scratch run with a probe on the store counted 133 waits,
61 of them with beat 0, 17 of those on sampled channels.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

These change no port in any cycle, so no bench can catch them:

* Slot bit 5 stuck at 1 in the decode of slot 40 for ``b_word`` (conductance
  unit before the seven-cycle rounds, now ``next_b_word``). Slot 8 is the
  only other value that then matches, and it sets the word to 6 in place of
  0. The operation staged in slot 8 selects ``B_ONE`` and ``C_ZERO``, so no
  select of state lane B is made for it and ``stage_b`` of that cycle reaches
  no operand. The full bench passes with this change applied by hand.
* The test enable of the clock gate of store result 10 or 11 inverted. The
  register then loads in every cycle, but results 10 and 11 are read only by
  the state writes. These fall in read cycles where the two registers shift
  anyway, and in the cycle after the last one, when they still hold the words
  of that shift. Neither is in the pressure record.
* ``active`` inverted as the hold condition of the reciprocal unit (control
  draw). After its write in step 14 the unit keeps counting and writes
  ``result`` again every 16 cycles, but the lane takes the result only in the
  16th cycle after a start, and every new start clears the step.

Leading-zero count
~~~~~~~~~~~~~~~~~~

The lane FMA was rebuilt with a 128-bit count over a 76-bit window, and the
mutant of the first draw (a leaf of the old 64-bit tree) has no counterpart
in the new one. The new draw has one mutant in the count, a ``zero`` output of
a lane's tree stuck at 1, which ``backpressure`` caught. A leaf stuck at a
leading zero is seen only when a sum's leading one falls on that leaf's upper
bit in a lane, which the cases do not steer; it is not answered yet.

Results of the draw
~~~~~~~~~~~~~~~~~~~

The draw on the RTL with the six-stage FMA, with the bench and cases above,
caught 29 of 30 over all modules (97%) and 20 of 20 in control logic. The
survivor is ``below_mask[13]`` stuck at 0 in the addend sticky bit of the
conductance unit's FMA. It is equivalent there: every operation of that unit
with a nonzero addend has ``b`` = 1.0, so the product has at most 24
significant bits, and an addend whose bit 13 is shifted below the window still
has its hidden bit inside it, which sets the same round and sticky bits. The
same mutant in a lane FMA, where full products meet small addends, is not
equivalent.

The draw on the RTL with the read lanes (see :doc:`plan`, Memories) caught 29
of 30 over all modules and 20 of 20 in control logic, with the same survivor.
An earlier draw on that RTL also left the store's ``last_write`` stuck at 1
and ``store_hold`` inverted. Both only move the start of a lane that waits
on the store, which the schedule never makes wait, so ``last_write`` was
removed: the last state write needs neither the lane nor its context.

Each new check was first seen to fail on its mutant, applied by hand to a
scratch copy of the RTL (of the first integration for the three mutants, of
the six-stage FMA for the bench change):

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - first failure
   * - ``same[1][5]`` of wheel 3 at 0
     - ``edge``
     - ``edge step 0 channel 21 beat 1: got ...41a2cab0..., expected ...41a2cab6...``
   * - ``wr_sel[0]`` at 1 without a push
     - ``backpressure``
     - ``prs_first 0 on beat 0 of a record``
   * - test enable of result 2 inverted
     - ``backpressure``
     - ``converge step 0 channel 4 beat 0: got 406cf6ec..., expected 409c8280...``
   * - ``sink_long_stalls`` left at 0 in the bench
     - ``backpressure``
     - ``0 long pressure stalls in 256 records``

A sweep of every ``same`` and ``above`` node above the bit level of the
wheel 3 comparator, each stuck at 0 and at 1 (124 copies), failed ``edge`` in
every case.

Coverage
--------

The coverage check of the sign-off command runs every bench run with
Verilator line and branch coverage and needs 90% of each. ``make coverage``
runs it alone. Code that parameters switch off and constant functions are not
counted.

.. list-table::
   :header-rows: 1

   * - RTL
     - lines
     - branches
     - not reached
   * - first integration
     - 99.2% (1,497 of 1,509)
     - 98.5% (806 of 818)
     - 12 points, listed below
   * - six-stage FMA, with the changes above
     - 99.7% (1,531 of 1,535)
     - 99.6% (825 of 828)
     - 3 points, all unreachable
   * - the same, with the exclusions below
     - 100% (1,528 of 1,528)
     - 100% (824 of 824)
     - none
   * - read lanes, with the exclusions below
     - 100% (1,584 of 1,584)
     - 100% (845 of 845)
     - none

The holes of the first list and what closed them:

.. list-table::
   :header-rows: 1

   * - point
     - closed by
   * - ``chan_store`` waits in beat 0, 1 and 2 (three branches)
     - long stalls in ``backpressure``
   * - ``compl_unit`` sign cases 2'b11 and 2'b10
     - negative probe curves in ``edge``
   * - ``fma_pipe`` overflow
     - MC capacitance 3e38 at 20 bar
   * - ``recip_unit`` underflow
     - MC capacitance 3e38 at 0 bar
   * - ``rsqrt_unit`` NaN and infinity inputs
     - NaN and infinite ``dp_lam``
   * - ``chan_seq`` READY held by the store, ``chan_seq`` and ``chan_store``
       default state
     - unreachable, excluded

Every module but ``chan_seq`` and ``chan_store`` is at 100% of its lines and
branches. ``chan_seq`` misses two lines and two branches and ``chan_store`` two
lines and one branch, all of them unreachable. Verilator also counts the
lines of the conductance unit's functions (``halve``, ``add_zero`` and the
decode helpers), which the sign-off count leaves out. For the zero and NaN
cases of ``halve`` and ``add_zero``, ``edge`` has the turbulent inlet with
``k`` = 0 and NaN and the NaN caliper pressure.

The sign-off configuration excludes them with these reasons:

* ``chan_seq``, the ``else`` of ``READY``: a lane enters ``READY`` at the
  earliest 31 cycles after the store took its last channel (dispatch and the
  29-pair load), while the store holds the lane's result port for 13 cycles
  (its reads; before the read lanes, 14 with the state write).
* ``chan_seq`` and ``chan_store``, ``default`` of the state ``case``: the
  enumerations have six and five codes, reset sets a legal code and every
  assignment is a named code.

Results
-------

Run on the RTL with the six-stage FMA with Verilator 5.046, one run at a
time on a shared machine, ``+period_ns=1.111``, as the bench check builds it.
Every run ends with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall time
   * - ``workload``
     - 202 us
     - 6.0 s
   * - ``converge``
     - 209 us
     - 5.3 s
   * - ``edge``
     - 222 us
     - 5.4 s
   * - ``backpressure``
     - 119 us
     - 3.0 s
   * - ``host``
     - 83 us
     - 2.5 s
   * - ``fabric``
     - 4 us
     - 0.2 s
   * - ``core_reset``
     - 77 us
     - 1.9 s
   * - ``ctl_reset``
     - 80 us
     - 2.1 s
   * - ``reset_lengths``
     - 47 us
     - 1.3 s
   * - ``replay``
     - 0.6 us
     - 0.0 s
   * - total
     - 1,044 us
     - 27.7 s

Under the sign-off command, with the coverage builds beside it on three
cores, the same runs took 46 s of wall time. The workload gives ``FIGURE
step_cycles 40268`` at three lanes, against the budget of 45,000 cycles, and
the same with the read lanes, which add no cycle to a channel. A
host access takes 18 (write) to 20 (read) ``clk`` cycles from its request to
its response. ``backpressure`` also passes with seeds 2 to 4 and ``edge`` with
seed 2. The runs with random start values and further seeds were made on the
RTL of the first integration and the earlier bench and have not been
repeated. The unit bench passes on all 26,336 FMA and 20,868 reciprocal
vectors.

``curve_rewrite`` simulates 64 us in 0.9 s at three lanes and 62 us in 1.8 s
at six, on the RTL that holds host compliance accesses off while the front
end computes a channel.

Project checks
--------------

These scripts judge the targets that the sign-off command does not measure.
Each ends with a ``FAIL`` line and a non-zero exit when its input is bad,
missing or cannot be read, and prints ``NOT JUDGED`` for an item that the
given stage cannot show.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - input
     - judges
   * - ``reset-xcheck``
     - ``scripts/reset_xcheck.sh``
     - RTL and ``build/flow/1_synth.v``
     - no control output unknown after reset
   * - ``fabric-netlist NETLIST=...``
     - ``scripts/fabric_netlist.sh``
     - ``build/views/hms_tile.v`` or another gate-level netlist
     - fabric crossing of two cycles, bit-exact, in reset and out of it
   * - ``conformance DB=... STAGE=...``
     - ``scripts/conformance.tcl``
     - placed, CTS or routed database
     - manufacturability rules, SLVT share, outline
   * - ``skew DB=...``
     - ``scripts/clock_skew.tcl``
     - CTS or routed database
     - core skew at SS, TT and FF
   * - ``view-checks``
     - ``scripts/view_abstract.py``, ``scripts/view_netlist.py``,
       ``scripts/view_liberty_check.tcl``
     - ``build/views``, final database, DEF and GDS
     - abstract and netlist against the layout, Liberty against flat timing

We left out what the command already judges: signal wires above M7
(``routing``), legal placement and taps (``placement``), clock slew and the
skew of the port registers (``clocks``). The starting utilization and the pin
edges stay with ``scripts/check_floorplan.tcl`` in CI, because every stage
after placement adds cells.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/xcheck/hms_tile_xcheck_tb.sv`` runs under Icarus (``iverilog -g2012``)
from a state in which every flip-flop, latch and macro word is X. Every input
is driven to a known value from time 0, with ``scan_en`` at 0. Both resets
fall at time 0 and are released at their minimum lengths, ``rst_n`` after 12
``clk`` edges and ``ctl_rst_n`` after 8 ``ctl_clk`` edges, with all three
clocks running. After the release the bench makes one AXI4-Lite write and one
read, so that the response outputs are also seen with their valids high, and
runs 400 more ``clk`` cycles.

The outputs are sampled on every ``clk`` falling edge. A group is judged from
the third edge of its own reset (two synchronizer stages and the clearing
edge), and every group once both resets have ended.

.. list-table::
   :header-rows: 1

   * - group
     - outputs that must be 0 or 1
     - judged only while
   * - core
     - ``cmd_ready``, ``prs_valid``, ``prs_first``, ``prs_last``, ``scan_out``
     -
   * - core data
     - ``prs_data``
     - ``prs_valid`` is 1
   * - control
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``,
       ``axi_arready``, ``axi_rvalid``, ``axi_rresp``
     -
   * - control data
     - ``axi_rdata``
     - ``axi_rvalid`` is 1
   * - fabric
     - ``fab_out``
     - from the third ``fab_clk`` edge, with ``fab_in`` known

``axi_bresp`` and ``axi_rresp`` are judged in every cycle, although the
protocol qualifies them by their valids, because the slave resets them.
``scan_out`` is tied low in the RTL and in the synthesized netlist. A stitched
netlist drives it from the last flop of a chain, which need not be reset, so
the check is not meant for the final netlist. No pressure beat appears in
this run, so ``prs_data`` is never judged.

The netlist run uses the kit's cell models. The kit ships Verilog for its RVT
cells only, so the script makes LVT and SLVT copies under ``build/xcheck`` by
renaming the modules, since the three flavours share one function. The macros
use the models in ``macros/``.

Both views pass: 448 ``clk`` cycles sampled, and the ID read returns
``0x484D5303``. The RTL run takes 3 s and the netlist run 19 s, plus 12 s to
build it. Run with ``XCHECK_PLUSARGS=+ctl_reset_cycles=0`` the control reset
is never asserted and the check fails as it should:

.. code-block:: text

   FAIL axi_awready is X at 14.456 ns
   ...
   FAIL reset_xcheck rtl: an output was unknown after reset, or the run did not finish

A missing netlist gives ``FAIL reset_xcheck synth: ... is missing``.

Fabric crossing on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fabric-netlist`` runs ``fabric_check`` on a gate-level netlist in a
zero-delay simulation under Icarus. The netlist is the final one in
``build/views`` unless ``NETLIST`` names another, and nothing is built for
it. ``make signoff`` runs it on the final netlist beside the other scripts.

The bench, ``tb/fabric/hms_tile_fabric_tb.sv``, makes the three clocks as the
top-level bench does, all running from time 0, and holds ``scan_en`` at 0.
It runs in two phases:

* Both resets are asserted from time 0 until 300 fabric cycles have been
  checked. From the third edge of each reset, ``cmd_ready``, ``prs_valid``,
  ``axi_awready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` must
  be 0.
* Both resets are released together on a ``clk`` falling edge in the low
  phase of ``ctl_clk``. After 24 ``clk`` cycles the bench reads the ID
  register, one read after another, until 1,000 more fabric cycles have been
  checked. Every read must be OKAY with 0x484D53 in bits 31:8, and
  ``cmd_ready`` must rise.

The port checks show that each phase ran with the logic held or released.
The cell models are made as for the four-state reset simulation, and flop
and latch outputs also get 50 ps of delay. Without it, a flop deeper in a
zero-delay clock tree would take its neighbour's new value at the same edge.

The script fails on any of these:

* a missing netlist, tool or cell model;
* a build message other than the ``ifnone`` notice of the kit's set-reset
  flop, which concerns a delay path and so has no effect at zero delay;
* a vvp status other than 0, or a run longer than 30 minutes;
* a mismatch, or a log line that neither the bench nor ``fabric_check``
  writes;
* fewer than 300 cycles checked in reset or 1,000 after it.

Icarus 12 does not drive the delayed signals of the kit's timing checks and
says so at build time. Every flop then stays unknown, and the check fails on
those messages. Icarus 13 drives them.

No final netlist had been written when the check was added. It passes on
the synthesized netlist and on one written from the scan-replaced database
(``2_scan``), which has the SDFH flops and OpenROAD's netlist format:

.. list-table::
   :header-rows: 1

   * - netlist
     - cycles checked in reset
     - out of reset
     - ID reads
     - build
     - run
   * - ``build/flow/1_synth.v``
     - 300
     - 1,004
     - 44
     - 15 s
     - 31 s
   * - written from ``2_scan.odb``
     - 300
     - 1,004
     - 44
     - 18 s
     - 51 s

``make fabric-netlist-bad`` (``tests/fabric_netlist_bad.sh``) judges two
corrupt copies of the netlist. In the first, every connection of
``fab_in[17]`` and ``fab_in[200]`` is exchanged. In the second, the second
stage flop of bit 100 is replaced by an inverter from its ``D`` to its
``QN``, so that bit crosses in one cycle. The check must fail on each copy,
and over all its failures the bits of ``fab_out`` that differ must be exactly
the corrupted ones. On the synthesized netlist, and the same on the
``2_scan`` netlist:

.. code-block:: text

   seen to fail (swap): fab_out bits 17 200, FAIL fab_out differs from the input two cycles earlier in 607 cycles
   seen to fail (bypass): fab_out bits 100, FAIL fab_out differs from the input two cycles earlier in 638 cycles
   PASS fabric test: every bad netlist fails the check

Conformance report
~~~~~~~~~~~~~~~~~~

The script reads the database given by ``DB`` and writes its lines also to
``build/conformance/NAME.rpt``. ``STAGE`` is ``placed``, ``cts`` or
``routed``, taken from the file name when it is not given. It judges these
items.

* Outline: the core's west-east to north-south ratio within 2% of 2:1. Die,
  core and utilization are printed.
* Threshold mix: SLVT at most 32% of the logic cells, fill, decap and taps
  left out. A cell of no known flavour fails.
* Padding: every cell with five or more signal pins has a free site on each
  side within its row. The pins are counted from the cell's Liberty (inputs
  and outputs, internal pins such as a flop's ``IQN`` left out), and a master
  with signal pins in its LEF but no Liberty fails. Where the LEF counts
  otherwise, the report prints both counts. Fill and decap count as free, and
  a row end does not.
* Reserved tracks: from the kit's M6 (horizontal) and M7 (vertical) tracks,
  the last of every group of four counted from the kit's offset is reserved.
  It must be absent from the routing grid, and no supply shape, via landing,
  router patch, pin or (at ``routed``) signal wire may overlap its wire
  width. A cell or macro master with shapes of its own on M6 or M7 fails,
  since the report does not place those on tracks (the kit's stop at M4).
* Supply layers: VDD and VSS each have straps on M8 and on M9. Signal wires
  and pins above M7 are left to the ``routing`` check of the sign-off command.
* Clock trunks (at ``routed``): the clock network is traced from ``clk``,
  ``ctl_clk`` and ``fab_clk`` through buffers, inverters and clock gates. A
  leaf net drives only register and macro clock pins, and a repeater that
  drives nothing counts as a balancing load. Every other clock net is a trunk
  net. Below M5 a trunk net may have pin access only, as :doc:`plan` defines
  it (Clocks and modes): vias up to M5 and wire on M1 to M4, each shape within
  1.0 um of one of the net's pins. The report states this definition and
  gives the wire length and via landings inside and beyond it.

The Tcl binding of the wire decoder does not return a patch's offsets, so the
script reads them from the wire's own operands. Every failed item lists all
its nets, cells or pins in the report file.

On the first detailed placement (``8_place_detail``) every judged item
passes, and the two routed items are not judged.

.. list-table::
   :header-rows: 1

   * - item
     - measured
   * - core
     - 312.66 by 156.33 um, ratio 2.000
   * - utilization
     - 53.5%
   * - SLVT
     - 11.4% (9,466 of 83,363 cells)
   * - padding
     - 39,078 cells, none without a free site
   * - reserved tracks
     - out of the grid on M6 and M7, none of 9,744 supply shapes and 661 pin
       shapes on them
   * - clock network
     - 5 trunk nets, 434 leaf nets, 18,972 clock pins, before the tree

To see it fail we ran it as ``routed`` on a copy of that database in which
three padded cells were moved one site against their neighbours, 25,000 RVT
cells were swapped to SLVT, the ``clk`` net was given a 10 um M2 wire and an
M6 wire on a reserved track, and a VDD strap was laid on a reserved M7 track:

.. code-block:: text

   FAIL SLVT 41.3% of cells (LVT 23395, RVT 25502, SLVT 34466), at most 32%
   FAIL 3 of 39078 cells with five or more signal pins lack a free site on a side: ...
   FAIL 1 of 9745 supply shapes and via landings on M6 and M7 lie on reserved tracks
   FAIL 1 signal nets with wires on reserved tracks, of 1 shapes on M6 and M7: clk
   FAIL 4 of 5 clock trunk nets without wires: ctl_clk, fab_clk, net74, net205
   FAIL 1 clock trunk nets with 10.02 um below M5 beyond pin access (0.00 um within 1.0 um of a pin): clk
   conformance routed: 6 failed, 0 not judged at this stage

On release-5's final database the report fails the trunk item only:

.. code-block:: text

   PASS SLVT 6.3% of cells (LVT 33093, RVT 58146, SLVT 6128), at most 32%
   PASS 0 of 40508 cells with five or more signal pins lack a free site on a side
   PASS 0 signal nets with wires on reserved tracks, of 160061 shapes on M6 and M7
   PASS supply straps on M8 and M9 (VDD M8 14, VDD M9 13, VSS M8 14, VSS M9 12)
   FAIL 424 clock trunk nets with 936.57 um of wire and 1760 via landings below M5 beyond pin access (pin access 1890.96 um, 32637 landings): net74, ...

``make conformance-bad`` shows every routed item failing once.
``tests/conformance_bad.tcl`` copies the final database and moves the longest
M5 segment of a trunk net that lies 2 um or more from the net's pins to M3,
moves the right neighbour of a padded cell against it, lays a 2 um M6 wire on
a reserved track, swaps cells to SLVT up to 40% and removes the VSS straps on
M8. ``tests/conformance_bad.sh`` then runs the report on the copy and on the
original and expects each item to fail on its own fault, and the trunk
length to grow by at least the moved segment. On release-5's database:

.. code-block:: text

   seen to fail (trunk, net74): FAIL 424 clock trunk nets with 991.89 um of wire and 1760 via landings below M5 beyond pin access ...
       trunk wire beyond pin access: 936.57 um clean, 991.89 um bad, segment of 55.296 um moved
   seen to fail (padding, u_fab_stage1.q[179]$_DFF_P_): FAIL 2 of 40508 cells with five or more signal pins lack a free site on a side: ...
   seen to fail (reserved, net15557): FAIL 1 signal nets with wires on reserved tracks, of 160062 shapes on M6 and M7: net15557
   seen to fail (slvt, SLVT): FAIL SLVT 40.0% of cells (LVT 28889, RVT 29531, SLVT 38947), at most 32%
   seen to fail (supply, VSS): FAIL supply straps on M8 and M9 (VDD M8 14, VDD M9 13, VSS M8 0, VSS M9 12)
   PASS conformance test: every injected fault fails its item

Core skew
~~~~~~~~~

The specification's core skew is 80 ps over every ``clk`` sink, macros
included, at every corner. ``make skew`` runs the script once for each of SS,
TT and FF, in its own session with that corner's Liberty and the functional
SDC, with clocks propagated. A routed database is extracted with the kit's
RCX rules. A CTS database gets placement estimates, with M5's resistance and
capacitance for the clock wires, since the trunks belong on M5 to M7. The
sinks are traced as in the conformance report. The skew is the spread of the
latest rising arrival over all sinks, derates included. The script also
prints the spread from the earliest early arrival to the latest late one, and
the skews of ``ctl_clk`` and ``fab_clk``, which have no limit.

A database without a clock tree is a bad input, and the first detailed
placement shows the check failing on it:

.. code-block:: text

   FAIL clk SS: skew 8602.1 ps over 18364 sinks (32 macro pins), latency 6626.8 to 15228.9 ps, at most 80 ps
   clock_skew SS: 1 failed

No CTS or routed database of the tile had been written when these checks
were added, so the tree's skew is not recorded here.

Hand-off views
~~~~~~~~~~~~~~

``make view-checks`` judges the views in ``build/views`` against the layout
that they were written from and writes its reports to ``build/view_checks``.
It builds nothing, so a missing view or checkpoint fails it. It runs ``make
view-checks-layout`` (abstract and netlist) and ``make liberty-check``, and
fails when either fails.

* Abstract (``scripts/view_abstract.py``): the LEF's size equals the die of
  ``final.def``, and the GDS outline layer holds exactly the die. Every pin of
  the DEF is in the LEF and every LEF pin in the DEF and in the GDS, with the
  same layer, die edge and shapes and, against the DEF, the same direction.
  In the GDS each pin also needs its label on one of its shapes.
* Reserved tracks in the abstract (same script): on M6 and M7 the LEF's
  obstructions and pins must cover every shape that the GDS holds on that
  layer, and must not overlap a reserved track's wire width except where the
  tile itself has a shape on it. The report gives the share of each layer
  under obstructions and the reserved track length blocked.
* Netlist (``scripts/write_netlist.tcl`` and ``scripts/view_netlist.py``): a
  netlist written from ``final.odb`` in a fresh session, without the cells
  that have no signal pin as in the one that sign-off writes, is compared
  with ``hms_tile.v`` by module, ports, instances, masters, pin connections,
  assigns and wires.
* Liberty (``scripts/view_liberty_check.tcl``): each corner in a session of
  its own reads ``final.odb`` with that corner's Liberty and SPEF from
  ``build/views`` and the functional SDC without port drivers, as the views
  were written, and compares every value of the early and the late view
  (``hms_tile_<corner>_early.lib`` and ``hms_tile_<corner>_late.lib``) with
  flat timing. A setup value is the late data delay from the port less the
  capture clock's early latency plus the setup time, taken over the port's
  endpoints, and a hold value the late latency less the early data delay
  plus the hold time. A clock-to-output delay counts from the launching edge
  at the clock port. The clock tree arcs are the earliest and latest arrival
  over the clock's register and macro pins. The views are read as the chip's
  timer reads them: a table at the pin's own capacitance plus the SDC's
  output load, and a delay arc multiplied by the chip's derate for the
  view's side (0.95 early, 1.05 late), which the chip applies to every
  cell's delays but not to checks or clock tree arcs. The late view is
  compared with late flat timing and the early view with early flat timing.
  Every difference beyond 3 ps fails, and so do a port or an arc found on
  one side only and a missing view, SPEF or database. VDD and VSS stand in
  the views as inputs, since ``write_timing_model`` writes no supply pins,
  and must carry no arc.

Each reader is strict, and a line that it does not understand fails the
check. On release-5's views the pins, the outline and the netlist pass, and
the abstract fails on M6 and M7:

.. code-block:: text

   PASS 0 of 913 pins with other shapes than in the DEF
   PASS 0 of 913 pins with other shapes than in the GDS
   FAIL M6: 0.006 um2 of the tile's own shapes outside the abstract's obstructions and pins
   FAIL M6: obstructions cover 78.3% of the layer and 159137.09 of 203683 um of reserved track where the tile has no shape
   FAIL M7: 0.005 um2 of the tile's own shapes outside the abstract's obstructions and pins
   FAIL M7: obstructions cover 32.1% of the layer and 64959.50 of 203663 um of reserved track where the tile has no shape
   PASS 0 cells of another master than in the database
   PASS 0 cells with other pin connections than in the database

``write_abstract_lef`` bloats every shape by ten pitches by default, which
merges the tile's wires into obstructions across the reserved tracks, and
leaves a few router patches at wire ends outside them (for example the M6
patch at x = 152.604 to 152.638 um, y = 0.512 um). An abstract written from
the same database with ``-bloat_factor 0`` passes every item, with 14.8% of M6
and 4.8% of M7 under obstructions, but is 189 MB against 4.7 MB.

``flow/views.tcl`` therefore keeps the obstructions of ``write_abstract_lef``
on every other layer and writes those of M6 and M7 from the tile's own shapes
there: signal wires, vias and router patches, supply via stacks and pins.
Shapes on one track are joined across a gap shorter than two end-to-end
spacings and a wire of minimum area (148 nm on both layers), which cannot
take another wire. The result is cut back to the layer's minimum spacing
from the wire width of every reserved track, except for the tile's own
shapes, and the pins are left to the PIN statements. The reserved tracks are
read from the database's routing grid, as the gaps that the rules left in
it.

On run lanes-3's routed database the abstract first left 0.148 um2 of M6
and 0.001 um2 of M7 uncovered, at 446 M6 and 3 M7 router patches on wire
ends (for example the M6 patch at x = 205.980 to 206.014 um, y = 85.264 um).
``flow/views.tcl`` read the shapes after ``extract_parasitics``, which
rebuilds every routed wire as ordered paths and drops its patches. The
shapes are now read before extraction. On the same database the abstract
then passes every item, with 20,079 obstructions over 15.2% of M6 and 5,128
over 2.6% of M7, and no reserved track length blocked. The LEF is 6.2 MB.

The views of run lanes-3, one per corner from ``write_timing_model``, failed
at every corner, at SS with 4,922 of 5,340 values more than 3 ps from flat
timing and -99.5 ps at worst. Single arcs compared by hand with
``report_checks`` on the routed tile showed four causes:

* ``write_timing_model`` drops the derates. It writes the same file with and
  without ``set_timing_derate``, and its setup of ``axi_arvalid`` (fall) is
  the nominal 75.0 ps against 117.4 ps in flat timing. The chip derates no
  check arc of the view, so the view must carry the tile's derates there.
* It gives one clock-to-output for the early and the late analysis. The two
  differ by more than the derates, because the kit's Liberty gives input
  pins a capacitance range and the early analysis takes its low end. At
  ``prs_data[79]`` (rise) the nominal early delay is 591.6 ps and the late
  one 608.3 ps.
* An output pin's capacitance in the view is its port net's own load
  (13.475 fF at ``prs_data[79]``), which the chip's timer adds to the
  external load. The check left it out, and the model's table is also off
  there, 633.8 ps at 23.475 fF against 608.3 ps in nominal flat timing.
* Its transitions are the driving cell's at zero input slew into a lumped
  load, without the port net's resistance, 139.5 ps against 161.6 ps at
  ``prs_data[79]``.

``flow/view_liberty.tcl`` now takes only the pins, buses and arcs from
``write_timing_model`` and writes an early and a late view per corner, with
every value from flat timing in the same session: setup, hold and clock tree
values as they are, clock-to-output delays of the early and the late
analysis divided by the chip's derate for that side, and the output
transitions. Each output is timed at the table's seven external loads (1.44
to 92.16 fF), and the table is indexed by the pin's own capacitance plus
that load. OpenSTA keeps a net's reduced parasitics when the port's load
changes (``prs_data[79]`` kept its 10 fF arrival at 1.44 fF), so the SPEF is
read again after each ``set_load``, and a corner takes about 20 minutes.

On lanes-3's database the views then pass at every corner (view less flat):

.. list-table::
   :header-rows: 1

   * - corner
     - values compared
     - over 3 ps
     - largest difference
   * - SS
     - 7,232
     - 0
     - -0.749 ps
   * - TT
     - 7,232
     - 0
     - -0.567 ps
   * - FF
     - 7,232
     - 0
     - -0.456 ps

The largest differences are output transitions read between two loads of
the table. Setup, hold and clock tree values agree exactly, since the views
take them from the same timer, so for them the check holds the files and the
way the chip reads them. A false path removes the hold check of the scan outputs, so the
check reads their early clock-to-output from the port's earliest arrival.

``make view-checks-bad`` (``tests/view_checks_bad.sh``) runs the checks on
copies of the views with one fault each, and each was seen to fail on
release-5's views:

.. code-block:: text

   seen to fail (pin_moved): FAIL 1 of 913 pins with other shapes than in the DEF: axi_araddr[0]
   seen to fail (pin_edge): FAIL 1 of 913 pins on another edge than in the DEF: axi_araddr[0] (N, DEF S)
   seen to fail (pin_layer): FAIL 1 of 913 pins on other layers than in the DEF: axi_araddr[0]
   seen to fail (outline): FAIL abstract size 320.814 by 162.540 um, die 320.760 by 162.540 um
   seen to fail (whole_m6): FAIL M6: obstructions cover 100.0% of the layer and 203682.60 of 203683 um of reserved track where the tile has no shape
   seen to fail (gate): FAIL 1 cells of another master than in the database: _073897_ (OR2x2_ASAP7_75t_R, database AND2x2_ASAP7_75t_R)
   PASS view test: every bad view fails its check

The case ``no_m6_obstructions``, an abstract without its M6 obstructions,
was run by hand (``scripts/view_abstract.py`` on the changed copy) against
lanes-3's database:

.. code-block:: text

   FAIL M6: 7903.646 um2 of the tile's own shapes outside the abstract's obstructions and pins

The moved pin also fails against the GDS, on its shape and its label. The
case ``setup_value`` sets the late SS view's setup value of
``axi_araddr[0]`` to 1000 ps, and ``early_delay`` delays the early SS view's
clock-to-output of ``prs_data[79]`` by 10 ps. Each runs the Liberty check at
SS alone. On lanes-3's views, with the commands run by hand:

.. code-block:: text

   FAIL 1 of 7232 view values differ from flat timing by more than 3.0 ps, worst 1177.730 ps at axi_araddr[0]/ctl_clk/setup_rising/rise_constraint in the late view
   FAIL 1 of 7232 view values differ from flat timing by more than 3.0 ps, worst 9.478 ps at prs_data[79]/clk/rising_edge/cell_rise in the early view
