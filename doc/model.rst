Reference model
===============

The reference model in ``model/`` is written from the specification in Python,
using the standard library and numpy only for the float64 sanity check. Every
binary32 operation is computed on the 32-bit encodings with exact integer
arithmetic and one rounding, under the arithmetic rules of the specification.
The model follows the lane's operation order exactly, so the testbench can
compare pressures, volumes and flags bit for bit. It also produces the lane's
microcode ROM, the inverse square root seed table and the test cases.

.. list-table::
   :header-rows: 1

   * - module
     - content
   * - ``fp32``
     - ``fma``, ``mul``, ``add``, ``sub``, ``rcp``, ``rsqrt`` with the seed table,
       the compliance key and integer conversion
   * - ``frontend``
     - valve slew, conductance unit, compliance search, node terms; the 58
       coefficient words of a channel
   * - ``program``
     - the lane pass as a list of FMA operations on named values, and its
       direct evaluation
   * - ``schedule``
     - list scheduler, register allocation, microcode words, timing check
   * - ``lane``
     - instruction-level simulation of the ROM, as the lane executes it
   * - ``tile``
     - the step: front end, passes, check-valve evaluator, state and pressure
       records, step counters
   * - ``channels``, ``gen``
     - channel builders and the test-case generator
   * - ``emit``
     - writes ``rtl/lane_rom.sv`` and ``rtl/rsqrt_seed_rom.sv``
   * - ``sanity``
     - physical checks outside the bit-exact path

Lane program
------------

The program solves circuit 0 and then circuit 1 with the same 74 operations
each, in the order of operations that the specification fixes (Microcode).
The scheduler interleaves the two circuits.

.. list-table:: Operations per circuit
   :header-rows: 1

   * - part
     - FMA words
     - reciprocals
   * - off-diagonal terms (``G_MP``, copy of ``G_LP``)
     - 2
     -
   * - diagonal
     - 14
     - started by the last sum of ``D_A``, ``D_B``, ``D_MC``
   * - right-hand side
     - 16
     -
   * - elimination of caliper A, caliper B, MC (8 each) and LPA (4)
     - 28
     - ``D_LPA`` and ``D_PO`` after their last update
   * - back substitution
     - 8
     -
   * - check valves ``dp`` and ``q``
     - 4
     -
   * - LPA volume
     - 2
     -

Every pressure and volume word carries the NaN and infinity capture (cap 9),
each check valve's ``dp`` and ``q`` word the ``dp_pos`` and ``q_pos``
captures. The ``q`` results themselves are not read again, so their words are
free at once.

Schedule
--------

The scheduler is a cycle-by-cycle list scheduler. Its priority is the longest
latency path from an operation to the last write, counting 7 cycles for an FMA
result and 23 for a reciprocal. Register words are then given out in order of
the write slot, and a word is reused from the slot after the issue of its last
reader. The pinned results also lend their words to short-lived values before
they are written.

.. list-table:: Schedule figures (``python3 -m model.schedule``)
   :header-rows: 1

   * - figure
     - value
   * - pass length ``LEN``
     - 220 cycles (148 FMA words, 72 empty words including ``last``)
   * - reciprocals
     - 10, busy 160 cycles, 73% of the pass
   * - write slots used
     - 158 of 220
   * - temporary words
     - 28 of 38 used, peak of 27 live
   * - load, pass and sequencer overhead
     - 29 + 220 + 4 = 253 of 256 cycles, margin 3

The reciprocal unit sets the length. The first pivot needs two additions, so
the first reciprocal starts at cycle 7. The words that start reciprocals are
17 cycles apart, and the tenth starts at cycle 160, so the last pivot's
reciprocal is readable at 183. The tail of circuit 1 is then ``p_PO``,
``p_LPA`` and the inner term of ``p_MC`` (both need ``p_PO`` and only one can
issue per cycle), ``p_MC``, the discharge valve's ``dp`` and its ``q``, which is
written in slot 219. The ``last`` word issues there, so 220 is the shortest
length for this program.

The sequencer overhead of 4 cycles per pass is the lane's start, done and
evaluator handshake. The specification (Throughput) gives the measured pass
of ``LEN`` + 4 cycles and the step that follows from it.

Checks
------

``python3 -m model.lane`` runs the ROM in the instruction-level simulation and
compares it with a direct evaluation of the operation list on 200 random
passes with random patterns, a NaN in every tenth. A register reused too early
or an operand read before its write shows as a mismatch.

``python3 -m model.sanity`` checks the physics, which the bit-exact path does
not. The lane's pressures agree with a float64 solve of the same linear system
to a relative difference of 2.7e-7 over 8 channels and all 16 patterns. From
rest, a pedal code of 100 raises the MC to 10.9 bar and caliper A to 0.21 bar
in 40 steps, both rising every step. With the pump at full code and the
valves closed, the LPA volume falls by 12.270 mm3 in 40 steps while the MC and
the PO take up 12.271 mm3, so the pump moves fluid from the LPA to the PO and
on through the discharge valve.

After an error the model keeps bits 31:9 of state word 15, where the tile
writes them as 0 (Amadora-HMS specification, Check valves and passes). No
case stores a word 15 with any of those bits set, so the bench does not see
the difference.

Test cases
----------

``python3 -m model.gen`` writes ``tests/cases/``. It runs the ROM check and the
sanity checks as well, and fails when any of them fails or when the pass
exceeds 256 cycles. It takes about 5 seconds. The channels are in bar, mm3 and
steps, with random generators seeded by the case name.

Every file holds one hexadecimal number per line, without prefix, 8 digits for
a 32-bit word and 32 digits for a 128-bit beat.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - line index
   * - ``config.hex``
     - 4
     - number of steps S, fixed-pass flag, compliance curves loaded per wheel
       (curves 0 to n - 1), CTRL value
   * - ``params.hex``
     - 4096
     - 32 ch + w, parameter word w of channel ch
   * - ``compl.hex``
     - 2048
     - 512 wheel + 2 (16 curve + segment) + half, half 0 ``p_lo`` and half 1
       ``cap``
   * - ``state0.hex``, ``state_final.hex``
     - 2048
     - 16 ch + w, state word w of channel ch before the first and after the
       last step
   * - ``cmds.hex``
     - 128 S
     - 128 step + beat, command beat
   * - ``expect.hex``
     - 384 S
     - 3 (128 step + ch) + beat, pressure record beats in channel order (the
       tile sends them in completion order)

The host loads a parameter word at 0x4000 + 128 ch + 4 w, a compliance half at
0x8000 + 2048 wheel + 8 a + 4 h and a state word at 0x2000 + 64 ch + 4 w, each
bank word's parts in ascending address order. Curves past those loaded are 0
in ``compl.hex`` and no channel selects them.

.. list-table:: Cases
   :header-rows: 1

   * - case
     - mode, steps
     - content
   * - ``workload``
     - fixed-pass, 1
     - 128 random channels in ordinary braking: 614 of 1,536 valve commands
       closed, the pump running in 94 of 256 circuits, some pedal codes
       negative, stored patterns random, so 119 channels change pattern
   * - ``converge``
     - converging, 2
     - random channels that take 1, 2 and 3 passes; channel 5 (negative
       discharge-valve coefficient) never converges; channel 6 (negative
       check-valve coefficients) converges on its fourth pass
   * - ``edge``
     - converging, 2
     - the directed channels below, then random channels; it loads 9
       compliance curves, the other cases 4
   * - ``rewrite_terms``, ``rewrite_search``
     - converging, 2
     - the first 32 ``workload`` channels with every wheel on curve 0, and
       each circuit's results for every pair of versions of its two wheels'
       segment word (``circuits.hex``, ``rewrite.hex``), for the bench run
       ``curve_rewrite`` (Amadora-HMS verification, Compliance rewritten
       during a step)
   * - ``fma``
     -
     - ``fma_vectors.hex``: lines of a, b, c, control (bit 0 ``neg_prod``,
       bit 1 ``neg_add``) and result, 26,336 vectors; ``rcp_vectors.hex``:
       pairs of x and result, 20,868 vectors

With physical parameters (positive capacitances and coefficients) we found no
channel that needs four passes in 1,024 random ones, so the four-pass channels
of ``converge`` use negative coefficients. Channel 6 comes from a random
search and is kept as fixed numbers.

.. list-table:: Directed channels of ``edge``
   :header-rows: 1

   * - channel
     - situation
     - result in steps 0 and 1
   * - 0
     - all pressures equal (50 bar), valves open, check valves open
     - 2 passes, 1 pass
   * - 1
     - at rest at 0 bar
     - 1, 1
   * - 2 to 4
     - ``dp`` at, one ulp below and one ulp above ``dp_lam`` = 1 across inlet
       A, outlet A and the suction valve; the discharge valve at ``-dp``
     - laminar, laminar, turbulent (asserted); reverse always laminar
   * - 5 to 7
     - the same with ``dp_lam`` = 0.7
     - as above
   * - 8
     - subnormal pressures of both signs, a difference of 2^-127 that flushes,
       curve 3 where -0 falls into segment 0
     - 2, 1
   * - 9, 10
     - zero openings, stored and slewed to 0
     - 2, 1
   * - 11 to 13
     - NaN pedal scale, signalling NaN flow coefficient, infinite PO
       capacitance
     - error in both steps, state kept, sticky bit
   * - 14
     - zero MC pivot in step 0, MC connected in step 1
     - error in step 0, converged in step 1 with the sticky bit
   * - 15
     - discharge valve closed at a last ``dp`` of -4 bar, coefficient 1,
       ``dp_lam`` = 1, pump running
     - opens and converges in 2 passes (asserted)
   * - 16
     - 0 bar everywhere, pedal and pump running
     - MC, calipers and PO above 0 in both steps (asserted)
   * - 17, 18
     - infinite and NaN ``dp_lam``
     - bit-exact against the model
   * - 19, 20
     - MC capacitance 3e38 at 0 and at 20 bar
     - bit-exact against the model
   * - 21
     - turbulent inlets with k = 0 and k = NaN
     - bit-exact against the model
   * - 22
     - NaN caliper pressure
     - bit-exact against the model
   * - 23 to 86
     - compliance probes: curves 4 to 8 start segment 8 at A = 0x42555555,
       B = 0x3DAAAAAA (A's complement in bits 30:0), -A, -B and a tiny
       negative value, and each wheel meets the 64 first comparisons
       (equality at +A and -A, a one-bit smaller and a one-bit larger
       negative pressure for every bit)
     - bit-exact against the model

Note that a check valve at a ``dp`` of rounding size can alternate between
open and closed: with all pressures of a circuit equal and the discharge valve
closed, the solved ``dp`` is a few ulp positive, and once open the flow is a
few ulp negative. Such a channel does not converge.

Regeneration
------------

From the repository root:

* ``python3 -m model.schedule`` prints the listing and the figures and fails
  when the pass exceeds 256 cycles;
* ``python3 -m model.emit`` writes the two ROM files;
* ``python3 -m model.gen`` writes ``tests/cases/``;
* ``python3 -m model.lane`` and ``python3 -m model.sanity`` run the checks
  alone.
