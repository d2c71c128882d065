Amadora-HMS specification
=========================

Amadora-HMS is the brake hydraulic-modulator solver tile of the real-time HIL
plant-model processor. Every 50 us step it solves the hydraulic unit of 128
rig channels, which is 45,000 cycles of the 900 MHz core clock. The chip
carries four tiles. The tile is one flat level, ``hms_tile``, in ASAP7 with 20
SRAM macros. This document is the specification: function, number format,
units, memories, clocks and resets, floorplan and the derivation of the main
sizes. Ports, registers and records are in :doc:`interface`.

Hydraulic model
---------------

Each channel has two diagonal circuits, ``c`` = 0 and 1. A circuit has five
nodes and eight orifices.

.. list-table:: Nodes of one circuit
   :header-rows: 1

   * - n
     - node
   * - 0
     - master cylinder (MC)
   * - 1
     - caliper A
   * - 2
     - caliper B
   * - 3
     - low-pressure accumulator (LPA), also the pump suction
   * - 4
     - pump outlet (PO), the brake line behind the switching valve

.. list-table:: Orifices of one circuit, with the direction in which dp is taken
   :header-rows: 1

   * - o
     - orifice
     - from
     - to
     - kind
   * - 0
     - switching valve
     - MC
     - PO
     - commanded
   * - 1
     - high-pressure valve
     - MC
     - LPA
     - commanded
   * - 2
     - inlet valve A
     - PO
     - caliper A
     - commanded
   * - 3
     - inlet valve B
     - PO
     - caliper B
     - commanded
   * - 4
     - outlet valve A
     - caliper A
     - LPA
     - commanded
   * - 5
     - outlet valve B
     - caliper B
     - LPA
     - commanded
   * - 6
     - pump suction check valve
     - LPA
     - PO
     - check valve, forward from LPA to PO
   * - 7
     - pump discharge check valve
     - PO
     - MC
     - check valve, forward from PO to MC

Check valve ``k`` = 2c + (o - 6) numbers the four check valves of a channel.
The pump is a displacement source. It draws ``q_pump`` from the LPA node and
delivers it to the PO node. The pedal enters as a flow ``q_mc`` into the MC
node. Both come from the command beat, so a channel at rest at 0 bar can be
pressurized by the pedal or by the pump.

Orifice law
~~~~~~~~~~~

An orifice with flow coefficient ``k``, opening ``a`` and pressure difference
``dp = p_from - p_to`` passes ``q = k a sign(dp) sqrt(|dp|)`` above the
laminar threshold ``dp_lam`` and ``q = k a dp / sqrt(dp_lam)`` below it. The
two agree at ``|dp| = dp_lam``. The conductance unit linearizes the law about
the pressures of the previous step, ``dp0``, as ``q = g (dp + dp0_eff)``:

* turbulent (``|dp0| > dp_lam``): ``g = k a / (2 sqrt(|dp0|))`` and
  ``dp0_eff = dp0``;
* laminar (``|dp0| <= dp_lam``): ``g = k a / sqrt(dp_lam)`` and
  ``dp0_eff = 0``;
* closed (commanded opening 0): ``g = 0`` and source 0, by selection.

A check valve is linearized as if open, with ``a = 1``. It is turbulent only
for a forward ``dp0 > dp_lam``. At a reverse or small forward difference it
gets the laminar conductance and a zero source, so that a pass that opens it
sees forward flow for a forward difference. The source term of each orifice
is ``j = g * dp0_eff``.

Backward Euler
~~~~~~~~~~~~~~

For node ``n`` with capacitance over the step ``cap_n = C_n / dt`` and
previous pressure ``pn_n``, the new pressures ``p`` solve

``cap_n p_n + sum_o g_o (p_n - p_other) = cap_n pn_n + s_n - sum_out j_o + sum_in j_o``

where ``s`` is ``q_mc`` at MC, ``-q_pump`` at LPA and ``+q_pump`` at PO. The
MC, LPA and PO capacitances are parameters. The caliper capacitances come from
the compliance unit. The LPA volume is integrated as
``V = V_prev + Clpa (p_LPA - pn_LPA)``.

Check valves and passes
~~~~~~~~~~~~~~~~~~~~~~~

A pass solves both circuits with an assumed pattern, one open bit per check
valve. A closed check valve has ``g`` selected to zero in the pass. After the
pass the check-valve evaluator forms, for each check valve, the next state:
a closed valve opens if its solved ``dp > 0``; an open valve stays open if its
solved flow ``q = g dp + j > 0``. "Greater than zero" means sign 0, not zero
and not NaN. The channel has converged when the next pattern equals the
assumed one.

The first pass of a step assumes the pattern stored with the channel. In
converging mode the channel ends at convergence or after the fourth pass. In
fixed-pass mode every channel runs exactly four passes, and each pass assumes
the pattern that the previous one produced. The stored pattern is the next
pattern of the last pass. The channel is flagged as not converged when the
last pass did not converge.

A pass whose pressures or volumes hold a NaN or an infinity ends the channel at
once. Its state record is not written, except that the sticky error bit is
set. Its pressure record carries the pass's results with the error flag.
The record's converged bit is then 0, and the channel counts in the step's
error count but not in its count of channels not converged. Word 15 of the
state record becomes bits 8:0 of the stored word with the sticky bit set and
bits 31:9 at 0, so the pattern, pass count and convergence flag of the
previous step stay.

Valve positions
~~~~~~~~~~~~~~~

Each commanded valve has an 8-bit position. Every step, before linearizing,
the position moves towards the 8-bit command by at most the channel's slew
limit: ``pos = pos_prev + clamp(cmd - pos_prev, -slew, +slew)``. The opening
used by the conductance unit is the new position, as an integer 0 to 255.
Flow coefficients are scaled by the host so that ``k`` is per position code.

Number format and arithmetic
----------------------------

Every real number is IEEE-754 binary32. Every operation rounds to nearest
even, and the following rules replace the standard's where they differ.

* A subnormal operand is read as zero of the same sign.
* A result is rounded to 24 significant bits as if the exponent range were
  unbounded. If the rounded magnitude is below 2^-126 the result is zero with
  the sign of the exact result. If it is above the largest finite number the
  result is infinity.
* Every NaN result is the canonical quiet NaN 0x7FC00000. Invalid operations
  (infinity times zero, infinity minus infinity) give it.
* An exact zero sum is +0, unless both terms are -0.

``fma(a, b, c, np, na)`` returns ``(-1)^np a b + (-1)^na c`` with one
rounding. ``mul(a, b)`` is ``fma(a, b, +0, 0, 1)``, which is the rounded
product. ``add(a, b)`` and ``sub(a, b)`` are ``fma(a, 1.0, b, 0, 0)`` and
``fma(a, 1.0, b, 0, 1)``. ``rcp(x)`` is the correctly rounded reciprocal
under the same rules (zero gives infinity of its sign, infinity gives zero).

Inverse square root
~~~~~~~~~~~~~~~~~~~

``rsqrt(s)`` in the conductance unit is defined bit-exactly, since its result
is not correctly rounded. The sign of ``s`` is ignored. NaN gives NaN, zero or
subnormal gives +infinity, infinity gives +0. For a normal ``s`` with biased
exponent ``e`` and fraction ``f`` (23 bits), let ``E = e - 127`` and
``q = E mod 2`` (0 or 1).

1. ``X = q ? {1, f, 0} : {0, 1, f}``, a 25-bit integer whose value is
   ``X / 2^23``, the significand scaled into [1, 4).
2. ``i = {q, f[22:17]}`` (7 bits). ``Y0 = T[i]``, where
   ``T[i] = round(65536 / sqrt(x_mid))`` and ``x_mid`` is the middle of the
   interval that ``i`` selects: ``(1 + (j + 0.5) / 64) * (q ? 2 : 1)`` with
   ``j = f[22:17]``. Rounding is half up. Every entry is below 65536.
3. ``A = (Y0 * Y0) >> 16``, ``B = (X * A) >> 23``, ``C = 3 * 65536 - B``,
   ``Y1 = (Y0 * C) >> 17``. ``Y1 / 65536`` approximates ``X^(-1/2)`` in
   (0.5, 1].
4. The result is ``Y1 / 65536 * 2^(-(E - q) / 2)``, normalized to binary32
   with the bits of ``Y1`` below its leading one as the fraction (zeros
   appended), which is exact.

The relative error is below 2^-13, which is far inside the model's own error.

Conductance unit operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each orifice, in this order of operations:

1. ``dp0 = sub(p_from, p_to)`` on the previous pressures.
2. Turbulent if open and ``|dp0| > dp_lam`` (commanded valves) or
   ``dp0 > dp_lam`` (check valves), compared as magnitudes. A NaN ``dp0``
   counts as turbulent. ``s = turbulent ? |dp0| : |dp_lam|``.
3. ``r = rsqrt(s)``.
4. ``ka = mul(k, pos)`` for a commanded valve, with ``pos`` the new position
   as a binary32 integer; ``ka = k`` for a check valve.
5. ``g = mul(ka, r)``, then ``g = mul(g, 0.5)`` if turbulent.
6. ``j = turbulent ? mul(g, dp0) : +0``.
7. A commanded valve with ``pos = 0`` gets ``g = +0`` and ``j = +0`` in place
   of the above.

The magnitudes of step 2 are compared as the unsigned integers of bits 30:0 of
the two encodings. For a check valve ``dp0`` must also have sign 0.

The unit also forms the node terms:
``q_pump = mul(qs_pump, code_pump)`` with the unsigned pump code,
``q_mc = mul(qs_mc, code_mc)`` with the signed pedal code, and
``binit_n = add(mul(cap_n, pn_n), s_n)`` with ``s`` as above (``+0`` at the
calipers), all as binary32 integers where codes are concerned. At the LPA the
term is formed as ``sub(mul(cap_3, pn_3), q_pump)``, which gives the same bits
as adding ``-q_pump``.

Compliance search
~~~~~~~~~~~~~~~~~

Each wheel's compliance bank holds 16 curves of 16 segments. A segment word
holds the segment's start pressure ``p_lo`` (bits 31:0) and the caliper
capacitance over the step ``cap`` (bits 63:32). Pressures are ordered by the
key ``key(x) = x[31] ? ~x : x | 0x80000000``, compared unsigned. The search is
a binary search over the curve that the channel's parameters select:
``s = 0``, then for ``step`` = 8, 4, 2, 1, ``s = s + step`` if
``key(p_lo[s + step]) <= key(pn)``. The result is ``cap[s]``. A piecewise
linear pressure-volume curve has this capacitance as its slope, so the search
is the curve's interpolation for the linear system. The key is formed from the
stored bits, so a subnormal pressure is ordered by its encoding and -0 orders
below +0.

Solver lane
-----------

Each lane takes a whole channel and solves both circuits. It holds a register
file of 96 words, an FMA pipeline, a reciprocal unit and a microcode sequencer.

Register file
~~~~~~~~~~~~~

Words 0 to 57 hold the channel's coefficients, loaded once per channel, and
keep them across passes. Words 58 to 95 are temporaries, of which the program
leaves its results in fixed words: the new pressure of node n of circuit c in
word 58 + 5c + n and the new LPA volume of circuit c in word 68 + c. Operand addresses 96
and 97 read +0.0 and +1.0, and 98 to 127 read +0.0.

.. list-table:: Coefficient words
   :header-rows: 1

   * - words
     - content
   * - 0 to 15
     - ``g`` of orifice o of circuit c at 8c + o
   * - 16 to 31
     - ``j`` of orifice o of circuit c at 16 + 8c + o
   * - 32 to 41
     - ``cap`` of node n of circuit c at 32 + 5c + n
   * - 42 to 51
     - ``binit`` of node n of circuit c at 42 + 5c + n
   * - 52, 53
     - previous LPA pressure ``pn_3`` of circuits 0 and 1
   * - 54, 55
     - previous LPA volume of circuits 0 and 1
   * - 56, 57
     - LPA volume compliance ``Clpa`` of circuits 0 and 1

The load port writes one pair of words (2i, 2i+1) per cycle, so a channel's
coefficients take 29 cycles. The file is clock-gated per word, because ASAP7
has no enable flip-flop.

Microcode
~~~~~~~~~

A pass is one straight-line program, the same for every pass. The lane issues
one word per cycle from address 0 until the word marked ``last``. A word has
these fields.

.. list-table:: Microcode word
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``last``
     - 1
     - final word of the pass
   * - ``fma``
     - 1
     - issue ``fma(A, B, C, neg_prod, neg_add)`` and write it to ``dst``
   * - ``dst``
     - 7
     - destination word
   * - ``src_a``, ``src_b``, ``src_c``
     - 7 each
     - operand addresses
   * - ``neg_prod``, ``neg_add``
     - 1 each
     - negate the product, negate the addend
   * - ``gate``
     - 3
     - 0: none; 4 to 7: operand B reads +0 when check valve ``gate - 4`` is
       closed in the assumed pattern
   * - ``rcp``
     - 1
     - also start the reciprocal of this FMA's result
   * - ``rcp_dst``
     - 7
     - destination word of that reciprocal
   * - ``cap``
     - 4
     - at this FMA's write-back: 0 none; 1 to 4 capture ``result > 0`` as
       ``dp_pos[cap - 1]``; 5 to 8 as ``q_pos[cap - 5]``; 9 OR "result is
       NaN or infinity" into the pass's error flag

Timing is counted in issue cycles. An FMA issued at cycle t writes its result
in write slot t + 7, and a word issued at t + 7 or later reads it. With
``rcp`` set, the reciprocal takes that result and writes in slot t + 23
(t + 7 + 16), readable from then on. One reciprocal is in flight at a time.
The register file has one write port, so no two results share a slot. The
model's scheduler keeps these rules, and the lane does not check them.

A reciprocal is in flight from slot t + 7 until its write in slot t + 23, so
the next word with ``rcp`` may issue at t + 16. Because that word's own FMA
result would then share slot t + 23, the schedule spaces such words at least
17 cycles apart. A word reads its operands when it issues, so a register word
can take a new result in any slot after the issue of its last reader. A word
with ``fma`` = 0 issues nothing and has every field but ``last`` at 0. The
``last`` word has ``fma`` = 0 and issues at or after the last write slot, so
every result and capture is in place when it issues.

The program (see the model's listing) runs, per circuit: assembly of the
diagonal, the off-diagonal sums and the right-hand side; elimination in the
order caliper A, caliper B, MC, LPA, PO, which makes no fill-in; back
substitution; each check valve's ``dp`` and ``q``; the LPA volume. Pressures
and volumes are checked for NaN and infinity.

The order of operations is fixed as follows, because the lane's results must
match the model bit for bit. Sums are ``add`` and ``sub`` in the order of the
parentheses. ``g6'``, ``g7'``, ``j6'`` and ``j7'`` are the check-valve terms
gated by the pattern, each added as ``fma(1.0, x, acc)`` with ``x`` in operand B.
An update written ``-=`` is one FMA with ``neg_prod``, and ``+=`` one FMA.

* ``G_MP = g0 + g7'``; ``G_LP = g6' + 0``, a copy, since elimination updates it.
* ``D_A = (cap_1 + g2) + g4``, ``D_B = (cap_2 + g3) + g5``,
  ``D_MC = (cap_0 + g1) + G_MP``, ``D_LPA = ((cap_3 + g1) + (g4 + g5)) + G_LP``,
  ``D_PO = ((cap_4 + g2) + (g3 + G_MP)) + G_LP``.
* ``b_A = (binit_1 + j2) - j4``, ``b_B = (binit_2 + j3) - j5``,
  ``b_MC = (binit_0 + j7') - (j0 + j1)``,
  ``b_LPA = ((binit_3 + j1) + (j4 + j5)) - j6'``,
  ``b_PO = (((binit_4 + j0) - (j2 + j3)) + j6') - j7'``.
* For X = A, B, MC in this order, with ``L`` and ``P`` its conductances to the
  LPA and PO (``g4`` and ``g2`` for A, ``g5`` and ``g3`` for B, ``g1`` and
  ``G_MP`` for MC) and ``r_X = rcp(D_X)``: ``u_X = mul(L, r_X)``,
  ``w_X = mul(P, r_X)``, ``y_X = mul(b_X, r_X)``, then ``D_LPA -= u_X L``,
  ``G_LP += u_X P``, ``b_LPA += u_X b_X``, ``D_PO -= w_X P``,
  ``b_PO += w_X b_X``.
* With ``r_L = rcp(D_LPA)``: ``u_L = mul(G_LP, r_L)``,
  ``y_L = mul(b_LPA, r_L)``, ``D_PO -= u_L G_LP``, ``b_PO += u_L b_LPA``.
* ``p_PO = mul(b_PO, rcp(D_PO))``, ``p_LPA = fma(u_L, p_PO, y_L)``, and for
  X = A, B, MC ``p_X = fma(u_X, p_LPA, fma(w_X, p_PO, y_X))``.
* Suction valve ``dp = sub(p_LPA, p_PO)``, ``q = fma(dp, g6', j6)``;
  discharge valve ``dp = sub(p_PO, p_MC)``, ``q = fma(dp, g7', j7)``.
* ``V = fma(Clpa, sub(p_LPA, pn_3), V_prev)``.

Each reciprocal is started by the word that forms the last term of its
argument. A pass takes 10 reciprocals and 148 FMA words.

Tile data flow
--------------

A step starts when the run bit is set, the command buffer of the step holds
128 beats ending with ``cmd_last``, and the previous step has finished (every
channel stored). The sequencer takes channels in channel order.

1. The load unit reads the channel's state record (one word from each of the
   eight state banks), its parameter record (two words from each parameter
   bank) and its command beat (one word from each bank of the step's pair),
   and forms the new valve positions.
2. The compliance unit searches the four wheels' curves at the previous
   caliper pressures.
3. The conductance unit forms ``g`` and ``j`` for the 16 orifices and the node
   terms ``binit``.
4. The load unit collects the 58 coefficient words in the next-channel
   buffer. When a lane is free, the sequencer streams the buffer into it and
   starts the first pass. The front end then prepares the following channel.
5. At the end of each pass the sequencer applies the check-valve evaluator and
   either starts another pass or ends the channel.
6. The store unit reads the lane's results, writes the state record and puts
   the pressure record into the egress FIFO. Records leave in completion
   order.

State record
~~~~~~~~~~~~

.. list-table:: State record, 16 words; word w is in state bank w / 2, bits 32 (w mod 2) and up, at address channel
   :header-rows: 1

   * - words
     - content
   * - 0 to 9
     - pressure of node n of circuit c at 5c + n (bar)
   * - 10, 11
     - LPA volume of circuits 0 and 1
   * - 12 to 14
     - valve positions: position of valve v of circuit c (v = orifice 0 to 5)
       in byte 6c + v, bytes packed little-endian from word 12
   * - 15
     - bits 3:0 check-valve pattern; bit 4 sticky error; bit 5 not converged
       in the last step; bits 8:6 passes in the last step; others 0

Parameter record
~~~~~~~~~~~~~~~~

.. list-table:: Parameter record, 32 words; word w is in parameter bank w / 8, address 2 channel + (w / 4) mod 2, bits 32 (w mod 4) and up
   :header-rows: 1

   * - words
     - content
   * - 0 to 15
     - flow coefficient ``k`` of orifice o of circuit c at 8c + o
   * - 16
     - ``dp_lam``
   * - 17 to 19, 20 to 22
     - ``cap`` of MC, LPA and PO of circuits 0 and 1
   * - 23, 24
     - ``Clpa`` of circuits 0 and 1
   * - 25, 26
     - pump flow scale ``qs_pump`` of circuits 0 and 1
   * - 27, 28
     - pedal flow scale ``qs_mc`` of circuits 0 and 1
   * - 29
     - bits 3:0, 7:4, 11:8, 15:12 curve of wheels 0 to 3; bits 23:16 valve
       slew limit
   * - 30, 31
     - not used

Wheel ``w`` = 2c + (n - 1) is caliper n of circuit c.

Command beat
~~~~~~~~~~~~

Byte 6c + v of a beat is the command of valve v of circuit c. Bytes 12 and 13
are the unsigned pump codes of circuits 0 and 1. Bytes 14 and 15 are the
signed (two's complement) pedal codes. Beat i of a step is channel i's.

Throughput
----------

The step is longest in fixed-pass mode, where every channel takes four
passes, and two rates set it: that of the lanes and that of the front end.
The cycle counts below are those of the sequencer in run ``workload``.

* A lane holds a channel for 929 cycles. The first pass starts 32 cycles
  after the dispatch, which include the 29 cycles of the load. Each pass
  takes ``LEN`` + 4 = 224 cycles, the 220 cycles of the program (Reference
  model, Schedule) and 4 cycles of start, done and evaluator handshake. The
  store unit then takes the channel, and the lane is dispatched again in the
  following cycle.
* The front end prepares one channel at a time. It computes a channel in 140
  cycles and starts the next only after the sequencer has streamed the
  previous one into a lane, which takes 30 cycles. It therefore delivers at
  most one channel every 170 cycles, and it delivers the first channel 141
  cycles after the step starts.

With ``N`` = ``NUM_LANES``, the lanes take the channels in rounds of ``N``,
one round every 929 cycles, with the channels of a round 170 cycles apart.
Channel 127 is therefore dispatched the larger of two bounds after channel 0:
the lanes' bound, ``floor(127 / N) * 929 + (127 mod N) * 170`` cycles, and
the front end's bound, ``127 * 170`` = 21,590 cycles. The step
adds 141 cycles before the first dispatch, the last channel's 928 cycles in
its lane and 16 cycles in which the store unit reads its results and puts its
pressure record into the egress, so it takes

``1,085 + max(floor(127 / N) * 929 + (127 mod N) * 170, 21,590)``

cycles from the cycle in which it starts to the one in which it finishes
(see :doc:`interface`, Pressure stream). The lanes set the step at three to
five lanes. From six lanes on the front end sets it, because six lanes could
take a channel every 155 cycles. In converging mode a channel that ends early
frees its lane early, so the step is shorter.

.. list-table:: Fixed-pass step, in ``clk`` cycles
   :header-rows: 1

   * - ``NUM_LANES``
     - lanes' bound
     - front end's bound
     - step by the formula
     - measured
   * - 3
     - 39,188
     - 21,590
     - 40,273
     - 40,268
   * - 4
     - 29,309
     - 21,590
     - 30,394
     - 30,389
   * - 5
     - 23,565
     - 21,590
     - 24,650
     - 24,645
   * - 6
     - 19,679
     - 21,590
     - 22,675
     - 22,670

The measured figures are ``FIGURE step_cycles`` of run ``workload``. At four
to six lanes that run was made on a copy of the RTL with the default of
``NUM_LANES`` in ``hms_tile`` changed. The bench counts from the ``CTRL``
write response to the last pressure beat at the pins, which comes to 5
cycles less than the formula at every lane count. Every lane count meets the
budget of 45,000 cycles.

The read lanes add no cycle to a channel's front end. The conductance unit
keeps its schedule, and the valve positions, ready from cycle 9 after the
first bank reads, are first used in cycle 14. The store writes the state
record during its result reads and ends in the cycle of the first beat,
where the single write was before.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.111 ns
     - core: every register that the solver reads
   * - ``ctl_clk``
     - 2.222 ns
     - control: the AXI4-Lite slave only; ``clk`` divided by two outside the
       tile, rising edges aligned with every second ``clk`` edge at the pins
   * - ``fab_clk``
     - 1.000 ns
     - fabric: the two 256-bit stages only, asynchronous to both

``clk`` and ``ctl_clk`` are timed as one synchronous 2:1 system, with the same
time origin, so no path between them is a clock-domain crossing. Host
requests and responses pass between them by toggle handshakes, each received
by two flops in a row (``bit_sync``), and these paths are timed like any
other between the two clocks. No functional signal passes between the fabric
domain and the others. The scan chains that enter the fabric stages do so
through lockup latches, and in ``func`` mode those paths are bounded to one
``fab_clk`` period, because the clocks are asynchronous.

In ``shift`` mode the three clocks run at 10 ns in phase, ``scan_en`` is 1 and
both resets are held inactive. There are eight scan chains. Every clock gate
is an ASAP7 ``ICG`` cell whose test enable is ``scan_en``.

The trunk nets of the clock tree (every clock net but the leaf nets to
register and macro clock pins) are routed on M5 to M7, and below M5 they have
pin access only. Pin access is, at each pin of the net, the vias from the
pin's layer up to M5 with their landings and any wire or router patch on M1
to M4, where each such shape lies wholly within 1.0 um of that pin's shape.
Any other trunk shape below M5 breaks the rule.

Resets
------

Both resets are asynchronous inputs. Each is synchronized by a two-stage
``reset_sync`` on its own clock, and both assertion and release take effect at
a clock edge, so a handshake output never changes between edges because of a
reset. Only control and valid registers are reset. Data registers and the
banks keep their contents.

Each reset is also synchronized into the other domain. The host handshake at
both ends is held clear while either reset is in effect at that end, so that a
reset of one side alone leaves no toggle difference that could replay an old
request.

.. list-table:: Reset action
   :header-rows: 1

   * - reset
     - action
   * - ``rst_n``
     - Clears the sequencer, lanes, front end, ingress, egress and host port.
       ``cmd_ready`` and ``prs_valid`` are low from the first ``clk`` edge at
       which the synchronized reset is in effect. The run bit returns to 0.
       After release the ingress drops command beats until one with
       ``cmd_last`` has passed. A host access outstanding at the control side
       is answered with SLVERR, and core accesses get SLVERR while the core
       reset is in effect there. A store in progress stops, and because the
       store writes the state record one bank word at a time over 12 cycles,
       the channel being stored can be left with some bank words of the cut
       step and some of the step before (see :doc:`interface`, Resets at the
       ports, for what the host must do).
   * - ``ctl_rst_n``
     - Clears the AXI4-Lite slave. Its ready and valid outputs are low. The
       solver runs on. The core side drops any response to a request from
       before the reset.

Minimum lengths: ``rst_n`` must be low for 12 ``clk`` cycles and
``ctl_rst_n`` for 8 ``ctl_clk`` cycles. A core reset alone must outlast the
control side's clearing of its request toggle: that takes up to three
``ctl_clk`` cycles (two synchronizer stages, one late resolution) and one
clearing cycle, 8 ``clk`` cycles, and the core's own request synchronizer
needs two more ``clk`` cycles to flush the cleared toggle. Twelve leaves two
cycles of margin. A control reset alone lasts 16 ``clk`` cycles, which covers
the core side's two stages with room to spare. No bank access needs to finish under reset, because an
interrupted bank access is discarded and the bank contents are undefined only
for a write that was cut, which a reset does not do (writes are single-cycle).

Memories
--------

.. list-table:: Banks
   :header-rows: 1

   * - bank
     - macro
     - count
     - organization
   * - state
     - ``fakeregfile_128x64`` (one read and one write port)
     - 8
     - address is the channel; bank k holds words 2k and 2k+1 of the record
   * - command
     - ``fakeregfile_128x64``
     - 4
     - banks 0 and 2 hold even steps (bits 63:0 and 127:64), banks 1 and 3
       odd steps; address is the beat
   * - parameter
     - ``fakeram_256x128`` (single port)
     - 4
     - address is channel times two plus half
   * - compliance
     - ``fakeram_256x64`` (single port)
     - 4
     - one bank per wheel; address is curve times 16 plus segment

Every read is registered in its wrapper, so read data are valid two cycles
after the request. Every macro clock pin is gated in its wrapper by the
access enable of its port, with an ``ICGx5`` cell. In the project's macro
models a read and a write of one address at one edge of a two-port bank return
the old word. The design never relies on this: the store writes a channel
only after its load has read it, and steps do not overlap. A host read that
meets a store on one address may see either word, as :doc:`interface` states.
The kit's Liberty for the macros is typical only, so timing derates it by 10%
at every corner.

Read lanes and write buses
~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks stand on both sides of the front end. Of each group the lower half
of the banks is west (state 0 to 3, parameter and compliance 0 and 1, command
0 and 1) and the upper half east. Over the banks only M6 is open. When every
bank's read data ran to the front end in full (512 bits of state, 512 of
parameters, 256 each of compliance and commands, and the 512-bit state write
besides), the wires that cross the bank field exceeded the free tracks, and
global routing of release-5 overflowed where they cross. No arrangement of
the 20 banks fixed that, so the read data now stay beside the banks and each
side sends the front end only the words that the units take in each cycle.

Each side of a group has read lanes of 32 bits (``bank_lane``). A lane's
select names one word of the side for the next cycle and is registered
beside the banks, so only an AND-OR lies between the wrappers' read
registers and the lane. A lane whose word is on the other side is 0, and the
front end ORs the two sides. The load unit reads the state and parameter
banks in every cycle of a channel's computation at one address, so the
wrappers hold the whole record and a lane can show any word of it in any
cycle from the third on.

.. list-table:: Lanes and write buses, per side
   :header-rows: 1

   * - group
     - read
     - write
     - users
   * - state
     - lanes A and B, 64 bits
     - 64 bits, one bank word a cycle
     - A: conductance unit (stage A), compliance unit, load unit (words 12
       to 15), host reads; B: conductance unit (stage B), compliance unit
   * - parameter
     - lanes A and B, 64 bits
     - 128 bits of host data, shared with compliance
     - A: conductance unit; B: load and compliance units (word 29),
       conductance unit (``dp_lam``), host reads
   * - compliance
     - one lane per bank, 64 bits
     - 64 of the same host data bits
     - compliance search, conductance unit (``cap``), host reads
   * - command
     - 64 bits, the step's bank of the side
     - 64 bits from the ingress
     - load unit, conductance unit (pedal and pump codes)

The units take the state and parameter lanes in turns that the schedule
fixes, counted from the cycle of the channel's first bank reads (cycle 0).
In all other cycles the lanes belong to the conductance unit.

.. list-table:: Lane turns
   :header-rows: 1

   * - cycle
     - state A
     - state B
     - parameter B
   * - 2
     - word 1 (compliance unit)
     - word 2 (compliance unit)
     - word 29 (load and compliance units)
   * - 3
     - word 6 (compliance unit)
     - word 7 (compliance unit)
     -
   * - 4
     - conductance unit
     - conductance unit
     - word 16 (conductance unit)
   * - 5
     - word 15 (load unit)
     - free
     -
   * - 6 to 8
     - words 12 to 14 (load unit)
     - free
     -

The compliance unit keeps the four caliper pressures for its search, and the
load unit forms the valve positions in cycles 6 to 8. The conductance unit
decodes each slot a cycle ahead for its lane selects and uses neither state
lane in cycles 5 to 10. A host read takes its word from state lane A,
parameter lane B or the bank's compliance lane two cycles after the bank
read. The host reads only in a cycle without a solver read of that group
(compliance: that bank), and the solver's first turn comes two cycles after
its first read, so the turns never meet. A compliance lane shows the bank
word's low half (``p_lo``) unless a capacitance read or a host read names the
high half. The command lanes show the bank of the step's parity, so the
beat's bits 63:0 come from the west and 127:64 from the east.

The store writes the state record as eight bank words, at most one on each
side in a cycle, while it reads the lane's results (see Bank access). A host
writes one bank word at a time over its side's bus.

Sizes
-----

The first synthesis (Yosys, ASAP7 at SS, ``NUM_LANES`` = 3, before scan
replacement, in the CI run of commit db05753) gives these counts:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - solver lane (each of three)
     - 17,270
   * - conductance unit (own FMA and inverse square root)
     - 9,830
   * - load unit with the next-channel buffer
     - 4,560
   * - host port
     - 3,540
   * - pressure egress
     - 1,600
   * - sequencer and evaluator
     - 1,540
   * - store unit
     - 1,410
   * - fabric stages
     - 1,020
   * - compliance unit
     - 680
   * - AXI4-Lite slave
     - 310
   * - command ingress
     - 350
   * - 20 bank wrappers
     - 3,130
   * - total
     - 79,880

A lane is an FMA (about 5,000 cells), a reciprocal unit (1,000), the register
file (9,800, of which the three 96-word read multiplexers are 6,600), the
microcode ROM (800) and its control (800). Every flip-flop of the kit has an
inverted output only, which adds an inverter to most of the 18,900 flops.

The FMA was restaged after the first placement (one more register stage,
the addend aligned beside the multiplier), and adders now have a prefix
carry tree. Synthesis of commit c6c0f21 (run trial-place-2) gives 83,247
cells: a lane 18,048, the conductance unit 10,864, the load unit 4,518 and
the host port 3,538, with the other units as above.

The planned size of the tile is the measured count, about 83,200 cells at
synthesis with three lanes, which placement, the clock trees and repair take
to about 97,000 (run release-5). The first estimate, about 48,000 cells,
counted a lane at 11,800 cells with a 4,800-cell register file and the
conductance unit at 3,000. The register file's three read multiplexers, the
inverter behind nearly every flop and the conductance unit's own FMA and
inverse square root were missing from it. Three lanes is the smallest count
that the step allows, and it meets the step budget (see Throughput), so a
fourth lane is not needed. The cell area after scan
replacement is 14,218 um2 and the macros 11,798 um2 (run trial-place-2), so
the core at 52% starting utilization is 316.4 by 158.2 um (50,067 um2) and
the die, with its 2.16 um margin, 320.8 by 162.5 um. The first plan expected
about 271 by 135 um.

The RTL is frozen as it stood at commit c6c0f21, after the first pass
through scan stitching, the clock trees and global routing (runs release-1
and release-2). The misses that pass reported lie in the clock tree, the
mapping of the FMA's adder and hold repair on scan inputs, not in the RTL,
so the freeze changes nothing in it. The die stays at 320.8 by 162.5 um
(core 316.4 by 158.2 um), which is what the 52% starting utilization gives
for the frozen netlist. From here on an RTL change needs a reason from a
report, a review or a failing test, and coverage runs in CI.

The read lanes (see Memories) are such a change, for the overflow that global
routing of release-5 left over the bank field. Synthesis with the same
scripts gives 82,265 cells against 83,232 for the frozen RTL. The host port
loses its read multiplexer over all 40 bank words (3,538 to 1,363 cells) and
the conductance unit its 32-word stage A multiplexer (10,788 to 10,116). The
16 lanes add 1,904 cells, the compliance unit's caliper pressures 38 and the
store's write sequence 85.

ABC's area rewriting (``dc2``) had turned the FMA's prefix adder into a
carry chain of 26 gates, the worst setup path of the routed tile. With
``dc2 -l``, which keeps the logic levels, the lanes map to 763 to 814 ps in
ABC against 954 to 1,019 ps, and synthesis gives 82,669 cells.

Two more RTL changes have a failing sign-off check as their reason. The
sign-off register comparison paired lane 0's ``converged`` and ``failed``
flags in the sequencer with lane 2's, because synthesis numbers the flops
of a one-bit unpacked array from its last element; both are packed vectors
now. It also found six registers of the reciprocal square root without a
partner, the seed's bit 15 (every seed sets it) and the low five bits of the
product's sum and carry words (the carry word is zero there), which
synthesis removed as constant or unread; the RTL no longer registers them.
Neither changes behaviour: every bench run gives the same log, and the
mutants and coverage pass. Synthesis gives 82,875 cells (run lanes-4).

Floorplan
---------

The core is 316.4 by 158.2 um, with the long axis west to east. The front
end (load, store, conductance and compliance units, sequencer, host port,
ingress and egress) takes the middle 70 um of the width. The banks stand in
five columns on each side of it, and the solver lanes take the rest of the
core towards the west and east edges and whatever the columns leave free.
Each column holds two banks, one against the south edge of the core and one
against the north edge, so the middle of every column is open to logic and
to west-east wiring on M2, M4 and M6. Over a bank only M6 runs west to east.

The banks of a group face each other across one gap, which holds their read
registers and the group's read lanes (``gen_side[0]`` west, ``gen_side[1]``
east), so that only the lanes' words go on to the front end. In the first
arrangement of the columns every bank faced the front end, and the second
parameter bank's read registers were placed on both sides of the first
parameter column. Their clock net then crossed that column, and on
global-route parasitics ``clk`` spread 100.0 ps at SS with 40 clock pins over
60 ps of slew (run lanes-1). Facing pairs took that to 61.4 ps and 32 pins,
worst 66.3 ps (run lanes-2).

.. list-table:: Bank columns, from the front end outwards (west side; the east side mirrors it with banks 4 to 7, command 2 and 3, compliance and parameter 2 and 3)
   :header-rows: 1

   * - column
     - south bank
     - north bank
     - pins face
     - width, um
     - blocked height, um
   * - 1
     - state 0
     - state 1
     - column 2
     - 8.36
     - 67.2
   * - 2
     - state 2
     - state 3
     - column 1
     - 8.36
     - 67.2
   * - 3
     - command 0
     - command 1
     - the front end
     - 8.36
     - 67.2
   * - 4
     - compliance 0
     - parameter 0
     - column 5
     - 16.72
     - 126.0
   * - 5
     - compliance 1
     - parameter 1
     - column 4
     - 16.72
     - 126.0

A gap shared by two facing columns is 12 um wide, and every other gap
7.5 um, which leaves at least one M5 strap pitch between the 1 um halos, so
that a strap of the power grid falls in every gap. The field spans x = 20.3
to 300.5 um, which leaves the lanes 18 um at each end besides the open middle
of the columns.

Streams and the core clock enter on the north edge, AXI4-Lite and scan on the
south edge, ``fab_clk`` and ``fab_in`` on the west edge and ``fab_out`` on the
east edge. The two fabric stages stand in the gaps nearest one and two thirds
of the width (x = 106.0 and 204.7 um). Each fabric bit keeps one M6 track
across the tile. Its pins lie on that track and both stage registers in the
row nearest to it, so the 256 bits are spread over the height of the field
and every segment runs straight. Utilization means standard-cell plus macro
area over core area and starts at 52%. Cells with their padding fill about
43% of the free core after placement, so the placer spreads them at a density
of 0.50 over the whole core.

Cut budget
~~~~~~~~~~

Every column is a cut line for west-east wiring. A net crosses it when its
pins lie on both sides. Before placement each cell counts where its unit
belongs (a wrapper at its bank's pin edge, even lanes west and odd lanes
east, everything else in the front end), and synthesis names only registers
after their unit, so an unnamed gate joins the unit of most of its
neighbours. The free tracks of a cut are the M4 tracks outside the banks that
it passes and the M6 tracks of the whole height, less the reserved M6 tracks
and the fabric's 256. M2 carries the cells' own wiring and is not counted. A
cut may take at most half of its free tracks. ``make cuts`` counts them with
``flow/cut_budget.tcl`` on the floorplan, which CI holds to that share, and
again on the global placement, where cells of the front end and the lanes
also spread over the open middle of the columns and global route judges the
result.

.. list-table:: Cut budget of the floorplan (run lanes-2, before placement)
   :header-rows: 1

   * - cut at x, um
     - column
     - nets across
     - free M4
     - free M6
     - share
   * - 36.2
     - west 5
     - 200
     - 761
     - 1,649
     - 8.3%
   * - 64.9
     - west 4
     - 726
     - 761
     - 1,649
     - 30.1%
   * - 85.0
     - west 3
     - 726
     - 1,986
     - 1,649
     - 20.0%
   * - 100.8
     - west 2
     - 882
     - 1,986
     - 1,649
     - 24.3%
   * - 121.2
     - west 1
     - 1,268
     - 1,986
     - 1,649
     - 34.9%
   * - 127.2
     - front end, west
     - 1,268
     - 3,386
     - 1,649
     - 25.2%
   * - 193.6
     - front end, east
     - 1,499
     - 3,386
     - 1,649
     - 29.8%
   * - 199.6
     - east 1
     - 1,499
     - 1,986
     - 1,649
     - 41.2%
   * - 219.9
     - east 2
     - 1,062
     - 1,986
     - 1,649
     - 29.2%
   * - 235.8
     - east 3
     - 911
     - 1,986
     - 1,649
     - 25.1%
   * - 255.8
     - east 4
     - 911
     - 761
     - 1,649
     - 37.8%
   * - 284.6
     - east 5
     - 395
     - 761
     - 1,649
     - 16.4%

With every bank's read data running to the front end in full, the same
columns gave 72.6% at the inner state columns (run field-2), and the earlier
floorplan, one band across the middle with the front end in its centre, 70.2%
before placement and 81.3% once placed at x = 203 um. Global route of that
placement after the tree left 1,865 overflows on M6 there (run release-5).
The read lanes took the worst cut to 41.9% with every bank facing the front
end (run lanes-1) and to 41.2% with facing pairs. Once placed, the worst cut
of lanes-2 takes 62.2%, against 72.3% for lanes-1.

Unit interfaces
---------------

Every core unit has ``clk`` and ``rst_n`` (the synchronized core reset, active
low, synchronous). Units with clock gates also take ``scan_en``. Handshakes
are valid/ready with the transfer on the edge where both are high, unless a
port is marked as a pulse.

Memory wrappers
~~~~~~~~~~~~~~~

``mem_2p_128x64``: ``rd_en``, ``rd_addr[6:0]``, ``rd_data[63:0]`` (valid in
the second cycle after ``rd_en``, held until the next read), ``wr_en``,
``wr_addr[6:0]``, ``wr_data[63:0]``, ``wr_mask[63:0]`` (bit set: write).
``mem_sp_256x128`` and ``mem_sp_256x64``: ``en``, ``we``, ``addr[7:0]``,
``wdata``, ``rdata`` (valid in the second cycle after a read, held until the
next read).

``clk_gate``: ``clk``, ``en``, ``test_en``, ``gclk``. ``reset_sync``: ``clk``,
``arst_n``, ``rst_n``.

Lane
~~~~

``solver_lane``: load port ``ld_valid``, ``ld_pair[4:0]``, ``ld_data[63:0]``
(word 2 ld_pair in bits 31:0); pass control ``start`` (pulse, lane idle) with
``pattern[3:0]`` held for the pass; ``done`` (pulse) with ``dp_pos[3:0]``,
``q_pos[3:0]`` and ``err`` valid in that cycle and held until the next
``start``; result read port ``rd_addr[6:0]`` and ``rd_data[31:0]`` one cycle
later, used only while the lane is idle.

Bank access
~~~~~~~~~~~

The host port arbitrates the banks that both the solver and the host reach.
The solver always wins and is never stalled; a host access waits for a cycle
without a solver request on that bank. A compliance access waits for a cycle
in which ``prm_en`` is low as well, since the load unit holds it through a
channel's whole computation and the conductance unit reads the found segment
words again for the capacitance. The solver side presents:

.. list-table::
   :header-rows: 1

   * - signals
     - from
     - use
   * - ``st_rd_en``, ``st_rd_addr[6:0]``
     - load unit
     - read all eight state banks at one address; data on the wrappers'
       ``rd_data`` two cycles later
   * - ``st_wr_en[7:0]``, ``st_wr_addr[6:0]``, ``st_wr_data[127:0]``,
       ``st_wr_flag_only``
     - store unit
     - write bank k with the bank word of its side (west in bits 63:0); with
       ``st_wr_flag_only`` only word 15 (bank 7, bits 63:32)
   * - ``prm_en``, ``prm_addr[7:0]``
     - load unit
     - read all four parameter banks at one address
   * - ``cmp_en[3:0]``, ``cmp_addr[31:0]``
     - compliance unit
     - read compliance bank w at ``cmp_addr[8w+7:8w]``

Each lane select is ``{valid, word}`` for the next cycle, 0 while a unit
does not use the lane, and the top ORs the units' selects. State words are
numbered 0 to 15 as in the record, parameter words as 4 bank + offset within
the half being read. The store's writes follow its result reads: in read
cycle c (the lane's word 57 + c arrives) the last two results hold words
c - 3 and c - 2, so west bank k is written in cycle 2k + 3, east banks 4 and
5 in cycles 11 and 13, and banks 6 and 7 (positions and word 15, from the
sequencer) in cycles 2 and 4. Cycle 13 is that of the first beat, where the
whole record was written before. The command banks are written by the
ingress and read by the load unit, and the host does not reach them.

``bank_lane``: ``select_valid`` and ``select_word`` for the next cycle,
``words`` from the side's wrappers, ``lane[31:0]``.

Control and status
~~~~~~~~~~~~~~~~~~

The host port holds the control register and passes ``run`` and ``fixed_pass``
to the sequencer. The sequencer returns ``busy`` (a step is in progress),
``step_count[31:0]``, ``nonconv_count[7:0]`` and ``error_count[7:0]`` (of the
last finished step). The ingress returns ``frame_err`` (a pulse per framing
error) and ``buf_full[1:0]``; the sequencer returns ``buf_release`` (a pulse
when a step has finished with its buffer) and reads the full flags. The store
unit pushes 128-bit beats into the egress with ``first`` and ``last`` flags
(``last`` on the third beat of the step's 128th record) by valid/ready.
