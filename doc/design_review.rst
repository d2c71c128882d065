Design review
=============

The plan was reviewed by reading it against the requirements, once before any
design work (R1 to R11) and again on the plan as it then stood (S1 to S5).
The routed tile of run release-5 was then read (its run records, pictures,
report excerpts, pending rows, constraints and flow scripts, with nothing
run), which gave P1 to P9, and the read lanes that followed from P1 were
reviewed as an architecture change (L1).
Each finding below has its failing case, its severity, the fix taken into the
specification, and the test or run that covers it. Every bench run named here
passes on the current RTL. The bench runs are those of :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A channel at rest has zero difference across an open valve, so the
       square-root linearization divides by zero and NaN recirculates; a tiny
       difference gives a conductance that wrecks the elimination.
     - high
     - The square root takes ``max(|dp|, dp_lam)``; a closed valve gives zero
       conductance and source by selection; a pass with a NaN or infinity
       keeps the old state and sets the sticky error bit.
     - run ``edge`` (equal pressures, dp at and around ``dp_lam``, subnormal
       dp, zero openings, a NaN channel)
   * - R2
     - Channels finish out of order in converging mode, and the pressure
       stream named a channel only by its position.
     - high
     - A header with channel, passes and flags; ``prs_last`` on the step's last
       beat; completion order stated in the interface.
     - runs ``converge`` and ``backpressure``
   * - R3
     - A core reset in mid-stream lost a beat and restarted the ingress at
       channel 0, so later steps ran on other channels' commands.
     - high
     - ``cmd_last`` frames a step; after a reset the ingress drops beats until
       a ``cmd_last`` has passed; a misplaced ``cmd_last`` is a framing error.
     - run ``core_reset``
   * - R4
     - A host access handed to the core was lost when the core alone was
       reset, and a stale response answered the next read after a control
       reset.
     - medium
     - Each reset is synchronized into the other domain; an outstanding core
       access ends with SLVERR; responses from before either reset are
       dropped.
     - runs ``core_reset``, ``ctl_reset``, ``reset_lengths``
   * - R5
     - Steps started on random memory at power-up, and host loads of a state
       record raced with the solver's write-back.
     - medium
     - A run bit that resets to 0; state writes only while stopped and idle;
       parameter and compliance writes atomic per bank word.
     - run ``host``
   * - R6
     - Radix-4 Booth digits can be negative, so an unsigned mantissa needs a
       13th partial product and sign extension; without them 1.0 x 1.0 is
       negative.
     - high
     - 13 rows from the zero-extended mantissa, sign extension by the
       constant-ones method with the negate bit.
     - FMA unit bench on directed mantissa patterns and random operands
   * - R7
     - The front end took 30 to 40 cycles per channel in series with the
       lanes, so three lanes missed the step.
     - medium
     - The front end fills a next-channel buffer while the lanes run. It
       delivers a channel every 170 cycles, which sets the step only from
       six lanes on (specification, Throughput).
     - the model's schedule and ``FIGURE step_cycles`` of run ``workload``
   * - R8
     - A channel needs 77 to 102 words, against 64 behind the cell estimate.
     - medium
     - A 96-word register file, and ``NUM_LANES`` chosen at the first
       synthesis.
     - the model's register allocation; first synthesis count in the plan
   * - R9
     - 32 free-running macro clock pins draw about 78 mW, which alone breaks
       the drop limit.
     - medium
     - Every macro clock pin is gated by its port's access enable with an
       ``ICGx5``.
     - clock slew at macro pins, 54.5 ps worst at SS on global-route
       parasitics (run release-5); sign-off power on the workload passed on
       the routed tile of release-5, with drops of 1.97% on VDD and 1.93% on
       VSS at the assumed bump sites, each rail's on its own M9 straps
       (``signoff run --only ir`` on that database)
   * - R10
     - Scan flops and padding put the first core at 53 to 56% utilization.
     - medium
     - Cells sized from the synthesized netlist; the core computed for 52%.
     - the floorplan script's utilization figure in CI
   * - R11
     - Closure adds hold, scan and port buffers, and a reset on every
       register adds a gate per bit.
     - medium
     - Only control and valid registers are reset; macro clocks may arrive
       early; ``NUM_LANES`` set on the predicted placed count.
     - cell counts at synthesis and placement in the runs table; 7,799
       hold cells after the tree, none added at global route (its hold
       repair did not converge and is held at zero) and 115 delay cells on
       scan inputs; 83,628 cells at synthesis and 97,367 after detailed
       routing (run release-5)
   * - S1
     - The nodal model had no pump flow or pedal input, so a channel at 0 bar
       stays at 0 bar whatever the commands say.
     - high
     - Pump and pedal codes in the command beat, scaled by parameters, enter
       as sources at the LPA, PO and MC nodes.
     - run ``edge`` (a channel at 0 bar raised by pedal and pump)
   * - S2
     - A check valve linearized at a reverse difference kept the turbulent
       tangent, so once opened it still passed reverse flow and the channel
       oscillated between patterns.
     - high
     - A check valve at a reverse or small forward difference gets the
       laminar conductance and zero source.
     - run ``edge`` (flow coefficient 1, ``dp_lam`` 1 bar, last dp -4 bar)
   * - S3
     - A reset of one domain alone cleared one end of the host toggle
       handshake, and the difference replayed the last host write.
     - high
     - Either reset clears the handshake at both ends; each end waits until
       both are clear.
     - run ``replay``
   * - S4
     - An asynchronously asserted reset changed ``cmd_ready`` and
       ``prs_valid`` inside the neighbour's setup window.
     - medium
     - Reset assertion and release are both synchronous; the minimum reset
       length includes the synchronizer.
     - runs ``core_reset`` and ``reset_lengths``; the outputs come from
       registers, which timing covers
   * - S5
     - A core reset in mid-record left the pressure receiver one beat off
       until ``prs_last``.
     - medium
     - ``prs_first`` marks the first beat of every record.
     - run ``core_reset``
   * - P1
     - Every bank's read bus ran to the front end in the centre of the band,
       across the columns in between, where only M6 runs west to east. At
       the east state column 2,956 nets crossed 3,635 free tracks once
       placed (81.3%), and global route left 1,865 overflows on M6 there.
     - high
     - Read lanes beside the banks (L1), and banks in columns whose middle
       is open to logic and wiring; a cut budget of the field in the
       specification, held to half of the free tracks in CI.
     - cut budget and global route of runs field-2, lanes-1 and lanes-2
       (no overflow, two extra passes)
   * - P2
     - The parameter banks at both ends faced the die edge, the outer state
       columns faced away from the front end, and the placer packed the
       logic into the middle 70% of the width at a density of 0.62.
     - medium
     - The banks of a group face each other across the gap that holds their
       read lanes, the shortest columns stand nearest the front end, the
       lanes take the ends, and the placement density is 0.50 from the
       measured padded utilization (42.6%).
     - placed pictures and global route of runs field-2, lanes-1 and
       lanes-2
   * - P3
     - The ``clk`` tree spread 80.8 ps at SS after the tree but 340.4 ps on
       global-route parasitics and 355.5 ps routed, with 499 ps of clock
       slew and 424 trunk nets partly below M5.
     - high
     - The tree is built against the resistance of the layers that its nets
       take and read on its own global routes before signal routing; the
       leaf nets no longer detour around an overflow.
     - core skew script on the final database of run lanes-5: 64.3 ps at
       SS, 58.5 ps at TT and 57.7 ps at FF (81.7, 59.2 and 48.5 ps in
       lanes-4), skew met; on run lanes-6 84.0, 75.8 and 71.7 ps, open at
       SS, and clock pin slew 20 pins over 60 ps at TT (39 on lanes-5), all
       on a register-file leaf net whose wire the first ECO round's
       incremental global route took and sent to the die's edge; on run
       lanes-8, whose ECO keeps the unchanged clock nets' wires across
       that route, 80.3, 72.6 and 68.6 ps, open at SS by 0.3 ps, and 21
       pins over 60 ps at TT (worst 86.5 ps, 152.2 on lanes-6) on one
       register-file leaf net, open; the trunk item (242 trunk nets and
       207.13 um below M5 on lanes-8, 381 and 1,966.05 um on lanes-6) open
   * - P4
     - One detailed-route pass left 91,472 violations, which became 2,270
       shorts in the GDS.
     - high
     - The router runs its full schedule on a global route without overflow,
       with the count after each pass in the run record.
     - runs lanes-3, lanes-4 and lanes-5: the full schedule ended after
       ten, 20 and 11 passes with no violation (59,591, 59,205 and 59,528
       after the first);
       sign-off ``lvs``, ``drc`` and ``routing`` found no short, no marker
       beyond the stock classes and no routing rule item on lanes-4 after
       its ECO, on lanes-5 after both ECO rounds, on lanes-6 after its
       three (routes clean after 8, 5 and 4 passes) and on lanes-8 (detailed
       route clean after 8 passes, its three ECO routes after 8, 6 and 6)
   * - P5
     - Func mode timed the scan lockup latches into the fabric stages at
       -410.9 ps, since the func SDC left the fabric clock's relation to the
       flow, and gave ``scan_in`` and ``scan_out`` no budgets.
     - medium
     - The func SDC bounds every path from ``clk`` to ``fab_clk`` by one
       fabric period with no hold check, and bounds the scan ports like the
       resets, with shift mode's hold budget on the scan inputs so that the
       flow's hold repair meets shift-mode hold; shift mode times both.
     - ``signoff run --only slack,constrained,exceptions,sdc`` on
       release-5's database: the bounded paths meet their bound, worst
       +0.728 ns at ``scan_out[1]``; full sign-off of run lanes-3, where
       ``constrained``, ``exceptions`` and ``sdc`` pass and no lockup path
       misses; full sign-off of run lanes-4, where hold is met in both
       modes (worst +1.6 ps at FF); full sign-off of run lanes-5, where
       ``scan_out[5]`` missed shift-mode output hold by 60.6 ps at SS (its
       chain ends on a fabric flop); full sign-off of run lanes-6, whose
       ECO takes that budget: output hold met in both modes (``scan_out[5]``
       +66.5 ps at SS in shift mode), ``constrained``, ``exceptions`` and
       ``sdc`` pass; full sign-off of run lanes-8, where setup and hold are
       met in both modes (+12.0 ps and +2.2 ps) and those checks pass
   * - P6
     - The host port's crossing entries matched nothing, since ``clk`` and
       ``ctl_clk`` are declared related, and two constant AXI response bits
       had no entry.
     - low
     - One model: the two clocks are one synchronous 2:1 system and the
       toggle handshake is timed as ordinary paths; an allowance for
       ``axi_bresp[0]`` and ``axi_rresp[0]`` (OKAY or SLVERR only).
     - ``signoff run --only crossings,structure`` on release-5's database
   * - P7
     - Each new checkout restarted the flow from synthesis, because make
       compared file dates, so a session afforded one run.
     - medium
     - Every stage is keyed on the content of its inputs and its upstream
       key; global placement and detailed route also on the thread count.
     - a fresh clone with the build folder kept ran no stage
   * - P8
     - The specification still planned about 48,000 cells against 83,181 at
       synthesis.
     - low
     - The planned size is the measured count, with the first estimate kept
       and the reason it was low.
     - the specification's Sizes section
   * - P9
     - Synthesis re-encoded ``u_chan_seq``'s state, so the sign-off register
       comparison left 62 RTL registers unpartnered, and the IR check never
       analysed VSS, whose assumed bump sites lay on VDD straps.
     - medium
     - Synthesis keeps every state encoding; each rail's bump sites lie on
       its own M9 straps. The 7 differing and 6 unpartnered registers left
       in lanes-3 are traced to flop names of one-bit unpacked arrays and to
       flops that synthesis removed; the arrays are packed and the RTL no
       longer states those flops.
     - run lanes-1 (rtl), ``signoff run --only ir`` on release-5's database;
       ``signoff run --only rtl`` with the new RTL against the lanes-3
       netlist (only the six renamed registers differ, every register
       partnered); full sign-off of run lanes-4, where ``rtl`` proves 20,194
       of 20,195 registers' next states equal (the last, a result-store lane
       register, rests on 20,000 random cycles with no difference), and
       ``ir`` reads 2.43% on VDD and 2.17% on VSS
   * - L1
     - With the read data of the 20 banks in full at the front end, no
       arrangement of the banks kept the field's cut budget under half of
       the free tracks (72.6% at best, run field-2).
     - high
     - Read lanes of 32 bits per side and group, selected one cycle ahead
       beside the banks; the store writes one bank word per side and cycle;
       no cycle added per channel, and the units' lane turns never meet.
     - every bench run (step of 40,268 cycles unchanged), the lane-turn
       assertions, mutants and coverage; cut budget of run lanes-1 (41.9%)
