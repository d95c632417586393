Design review
=============

The plan was reviewed against the requirements before design work began, by
readers who had no part in it and who worked concrete cases through it. A
second reading of the plan and the requirements added cases 12 to 16. The
redesigned core (smaller response builder, lanes with Booth products and two
accumulators, look-ahead factor job, bit-serial pivot unit, smaller
remodulator and result writer) then had a second review of its own, from the
requirements and the chapters Core schedule, Specification and Detection
algorithm alone. Cases 17 to 26 are its result, each placed against the RTL
as a fault of the design or of the document. Cases 27 to 30 come from two
reviews of the status path, which a core or front-end reset no longer clears,
worked from the requirements, the chapter Interface and the RTL. Each row gives the failing case,
its severity, the fix now in the specification or the reason that it stays
open, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one operand bus, pass 1 needs two factor entries per cycle and
       pass 2 needs factor entries and chips at once, so a slot takes 87,000 to
       96,000 cycles, over the 81,000 of a slot.
     - high
     - Each factor macro has its own read bus into the MAC array, and each lane
       selects operand A from the broadcast bus or either factor bus.
     - Model cycle schedule. Bench run ``workload`` (``FIGURE slot_cycles``).
   * - 2
     - The converged block row used on block row 0 loses about 13 dB of SINR on
       the first symbol of each system.
     - high
     - Each factor macro also holds the exact first diagonal block. The second
       block row still uses the converged row, and its loss is reported.
     - Model quality report per block row. Every bit-exact bench run.
   * - 3
     - A reset of one domain alone toggles a crossing and makes a phantom slot,
       a lost bank or a cleared descriptor commit.
     - high
     - Every reset port asserts the reset of the core and front-end domains and
       clears the commit state of the bus domain, and ports refuse transfers
       until the reset ends. See the chapter Interface, section Clocks and resets.
     - Bench run ``resets``.
   * - 4
     - A slot dropped for overrun is invisible to the core, so later slots are
       detected with the taps and descriptor of the slot before.
     - high
     - The ingest sends an event for every slot, complete or dropped, and the
       core discards the descriptor and tap set of a dropped slot.
     - Bench run ``overrun``.
   * - 5
     - One descriptor copy serves the slot in flight and the next, so a commit
       for the next slot changes the segments of the current one.
     - high
     - The descriptor is captured with its slot at the slot event. A new commit
       is accepted only after the previous one was taken.
     - Bench runs ``b2b`` and ``regs``.
   * - 6
     - A full output stage stalls the substitution loop for as long as
       ``sym_ready`` is low.
     - medium
     - Solutions stay in the solution memory and are read out between
       segments. The next slot waits for the output to drain.
     - Bench run ``backpressure`` with the recurrence assertion.
   * - 7
     - Four lanes take 73,000 to 75,000 cycles a slot, against 63,000.
     - medium
     - The lane count is 5 or 6. Five lanes are used, because six take more
       cycles in the RTL's factor job (80,693 against 77,292 at commit
       ``fea857a``) and more cells.
     - First synthesis cell count. Bench run ``workload``.
   * - 8
     - ``set_max_delay -datapath_only`` is not an OpenSTA option, so the
       constraints stop loading.
     - medium
     - Crossings use ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold``.
     - ``signoff run --early`` in CI.
   * - 9
     - The cell setting of 62,000 read as the planned size lets a netlist of
       80,000 cells pass.
     - medium
     - The size ratio is 1.0, so 62,000 logic cells is the ceiling. The planned
       size stays about 31,000.
     - Sign-off size check.
   * - 10
     - A 40 um channel between a pair of burst macros holds 752 pins of two
       clock domains, their registers and hold buffers.
     - medium
     - Each shared burst channel is about 100 um wide.
     - Trial placement and global-route congestion.
   * - 11
     - Soft slicing needs the per-code noise variance from all 44 pass-1
       solutions, which exist only after the back substitution.
     - medium
     - The final revision has its own soft-slicing step of about 400 cycles.
     - Final revision bench run ``workload``.
   * - 12
     - The midamble's first and last 15 chips reach the edge symbols of both
       fields through the channel, and nothing removes them. With a strong
       path at tap 15 the interference is about as strong as each code.
     - high
     - The descriptor holds the 30 midamble edge chips. Both passes subtract
       their response, with the taps of the pass, before the matched filter.
       The least-squares step models them as known chips.
     - Model case ``midamble_edge``. Bench run ``edges``.
   * - 13
     - An unassigned slot waits for a descriptor and then takes the next slot's,
       so every later slot is detected with the wrong codes.
     - high
     - A slot whose event finds no committed descriptor is unassigned: its bank
       is freed and no tap set is expected for it.
     - Model case ``idle_mix``. Bench run ``unassigned``.
   * - 14
     - After a reset in mid-slot, tap sets and descriptors stay paired with the
       wrong slot for ever, because a tap set carries no slot number.
     - high
     - Any reset clears ``CTRL.ENABLE``. While it is 0 the block discards
       samples, taps and descriptors. After a restart, pairing begins at the
       next slot mark and tap index 0.
     - Bench run ``resets``.
   * - 15
     - The segment least-squares matrix is singular for some ordinary data (one
       code whose effective chips sum to zero, equal symbols), so a pivot is
       zero and the segment taps are meaningless.
     - medium
     - The segment solves for the change from the midamble taps with diagonal
       loading from the noise variance, and keeps the midamble taps if a pivot
       falls below a floor.
     - Model case ``ls_singular`` (the floor keeps the midamble taps in
       field 1, segment 1). Bench run ``edges``.
   * - 16
     - Four equal-power 16QAM codes share a common midamble at the slot's total
       power. Taps measured on the midamble are twice each code's amplitude, so
       the pass-1 solutions come out at half scale. An outer level (7,680)
       lands near 3,840, below ``THR_16`` (5,120), every outer point is sliced
       as inner, and the pilots and segment taps are wrong. No tap scale was
       given at the port, and the model's simulator supplied taps per unit
       code amplitude, which hid the fault.
     - high
     - The taps are the channel per unit code amplitude, within an energy
       range (chapter Interface, section Taps in). The estimator divides its
       midamble estimate by the midamble-to-code amplitude ratio, as the
       chapter Integration notes describes. No RTL change is needed. Codes of
       unequal amplitude, and the edge terms with fewer than 16 codes, stay
       open because they need a gain per code and a midamble amplitude in the
       descriptor (chapter Detection algorithm, section Signal scale).
     - ``make model-tap-scale``: with the stated scale every code is within
       1.5% of its level with no level wrong, and midamble-scaled taps of the
       same energy put every code at 0.50 of its level with 688 of 696 outer
       levels sliced as inner. ``make model-selftest``.
       ``make model-tap-scale-unequal`` fails (open).
   * - 17
     - A 16-code slot takes 66,126 cycles from its start to the last symbol,
       3,126 cycles (5.0%) over the locked goal of 63,000 and about 6,100 over
       the 60,000 of the requirements. One chapter called 63,000 a limit and
       another a goal.
     - high
     - Design fault, open. Stage A sets the length of every segment. Its
       factor steps stall behind the write-back of their own results, and its
       lanes are idle in each correlation step until column 0 of ``D`` is in
       (chapter Core schedule, section Totals). The chapters now call 63,000
       the locked goal, as sign-off checks it.
     - Core testbench with ``+steps`` and bench run ``workload``
       (``FIGURE slot_cycles`` 66,142) at commit ``1878175``. Sign-off goal
       ``bench_slot_cycles``, pending.
   * - 18
     - At four lanes a slot takes 83,967 cycles, over the latency limit
       and over the 81,000 cycles of a slot period, so the block falls behind
       the slots. Six lanes take 68,857, more than five. The
       requirements expect about 75,000 and 50,000. The chapter also gave
       eight stage-A lanes instead of six as the count that makes fewer than
       four groups of 16.
     - high
     - Design fault, open. Every stage-A job splits 16 items over
       ``LANES - 1`` lanes, so four and five stage-A lanes both need four
       groups. ``LANES`` stays at 5. The count of six stage-A lanes
       (``LANES = 7``) is corrected in the chapter Core schedule, section Lane
       count.
     - ``scripts/core_bench.sh 4`` and ``scripts/core_bench.sh 6`` at commit
       ``1878175``, 10 of 10 runs each, and ``make model-schedule``.
   * - 19
     - The chapter bypassed a solved value only to an operand read in the
       cycle after its Scale 2. A term issued five cycles after the final
       then reads a stale operand, or the recurrence takes six cycles. The
       recurrence was defined once from solve to solve and once from solve to
       accumulate, and the partner lane's copy in two-bus substitution was
       justified by a bench result alone.
     - high
     - Document fault. A lane marks a bypass when its operand stage meets a
       write of the same register and takes the held value, with its Booth
       digits, in Multiply 1, so a term issued five cycles after the final
       reads the solved value. The chapter Core schedule, section Issue and
       lane pipeline, now gives the source of operand B for each cycle,
       defines the recurrence as the chapter Interface does (three cycles
       from solve to accumulate, five from solve to solve), and shows by
       cycle count that the partner copy, one cycle later, is covered.
     - Assertion in ``jd_job_substitution`` in every bench run. It fires when
       a term that waits only for the unknown solved last issues more than
       two cycles late, so it bounds solve to accumulate at five cycles and
       does not see a slip of one or two cycles. The core testbench's
       recurrence check measures every dependent term of the substitution
       jobs (2,986 a slot): the 112 that wait for their solve accumulate three
       cycles after it and are solved again five cycles after it, in all 14
       core testbench runs, and a copy that issues the term one cycle late
       fails it.
   * - 20
     - The pivot operation five cycles after a final squares that final's
       entry, but operand A comes only from the broadcast bus or a factor
       bus, where the entry can be read only 16 cycles after its final. A
       column of the group's own rows would take 34 cycles, not 23.
     - medium
     - Document fault. The pivot operation selects operand B as operand A
       (``A_SELF``), so the row's own entry comes from its register file
       through the bypass and needs no factor bus. It is now in the chapter
       Core schedule, sections Issue and lane pipeline and Factor job, and in
       the unit table of the specification.
     - Core testbench checks of every factor entry and pivot against the
       model, 10 of 10 runs at commit ``1878175``.
   * - 21
     - The specification gave the lane accumulator 40 bits and the schedule 31.
       The taps ``h[l] = 32752 (1 + j) j^l`` with no scrambling give
       ``R0[0][0] = 22,928,823,648``, above ``2^34``, which a 31-bit sum wraps.
     - medium
     - Document fault. The lanes have 31 bits, enough for every lane sum, and
       the response builder forms ``R0`` and ``R1`` in 36 bits, so they are
       exact for every 16-bit tap set and such a ``D`` saturates at 32,767.
       The chapter Detection algorithm, section Sum widths, now gives each
       unit's widths and bounds. Within the tap energy range of the chapter
       Interface, every ``R0`` and ``R1`` entry is at most ``2^28``, and that
       chapter states that taps outside the range are processed unchecked.
     - The model's correlation blocks of that tap set: no overflow and a
       ``D`` diagonal of 32,767. No testbench run drives a full-scale tap set
       into the RTL (open).
   * - 22
     - With ``sym_ready`` low for more than about 7,200 cycles, stage A of
       segment ``s + 2`` overwrites the solutions of segment ``s`` in
       ``u_mfsol`` before they are sent, and the last-segment rule covers no
       stage B that is still busy.
     - medium
     - Document fault. A segment is handed to stage B only when stage B is
       idle, that is when the output has sent the segment before, so stage A
       of segment ``s + 2`` starts only after segment ``s`` is sent.
       Back-pressure beyond stage A's lead adds to the slot cycle for cycle.
       With stage B busy at both points of the last-segment rule, the
       hand-off waits and the last factor is copied first. Chapter Core
       schedule, section Pass 2.
     - Bench run ``backpressure``, with ``sym_ready`` low for 25,000 cycles
       from the twelfth symbol and then in random stretches, every symbol
       checked against the model, at commit ``1878175``. Core testbench runs
       with ``sym_ready`` held low for 10,000 and 20,000 cycles from pass-2
       segments 2 and 6: all 704 symbols arrive bit for bit, and the slot
       grows to 73,454 to 84,028 cycles.
   * - 23
     - In the pass-1 two-bus substitution, block row 0 reads ``L_0`` from one
       macro at one term a cycle, because only the kept row is copied.
     - low
     - Document fault. The pass-1 first factor writes ``L_0`` into both
       factor macros at once. Chapter Core schedule, section Pass 1.
     - Core testbench checks of the pass-1 substitution, 10 of 10 runs at
       commit ``1878175``.
   * - 24
     - The memory table gives 352 words of ``u_mfsol``, 144 of ``u_taps`` and
       44 of ``u_pilots``, against 368 (444 in the final revision), 240 and
       252 in the memory map, so the margins are wrong.
     - low
     - Document fault. The specification's memory table and a table of used
       words in section Main sizes and margins now follow the memory map of
       the chapter Core schedule for both revisions.
     - Derived from the memory map. No run checks the free words.
   * - 25
     - The final revision's pilot copy reads ``u_pilots`` and writes
       ``u_mfsol`` with no place in either priority list, and nothing
       orders it against segment 0's writes of ``A``.
     - low
     - Document fault, and the design has no interlock. The chapter Core
       schedule, section Buses and ports, now gives the final revision's
       priority lists, states that segment 0 takes its window from the soft
       slicing pass, and that only the schedule keeps the first write of
       ``A`` behind the copy.
     - Assertion in the final revision's ``jd_sequencer`` on any write to
       ``u_pilots`` during the copy, and the final core testbench's check of
       the copy after every segment's least squares, in the runs listed in
       Final revision, section Results. The margin between the end of the copy and
       the first write of ``A`` is not measured.
   * - 26
     - The chapter claimed the model within 1% of every factor step, against
       1.2% for the least-squares factor and 5.1% for the rest of the exact
       first block row.
     - low
     - Document fault. The chapter Core schedule, section Totals, now gives
       the spread: 1.2% on the slot, at most 1.6% on a step, and 131 against
       165 cycles for the rest of the exact first block row.
     - Core testbench with ``+steps`` at commit ``1878175`` and
       ``make model-schedule``.
   * - 27
     - The status registers, which only ``bus_rst_n`` clears, sampled
       ``busy``, ``enabled``, ``slot_done``, ``slot_unassigned`` and
       ``tap_error`` straight from logic that a core reset clears at any
       moment. A reset just ahead of a ``core_clk`` edge raised ``send`` in
       some status registers and not in others, so ``status_toggle`` flipped
       while a held count stayed, and the bus domain added it twice.
     - high
     - Each source is a register on the core reset, which can only fall at a
       reset, and the status path takes it through a two-flop stage of its own.
     - Shown only in a scratch copy of ``jd_core_port`` with 0.1 ns of skew
       between the loads of ``send`` (a zero-delay simulation cannot show
       it). The partner reset sweeps of ``periphery_top_tb`` check the counts.
   * - 28
     - A tap error whose transfer is two cycles before a partner reset is
       lost, because ``tap_error`` is already a register in the tap port and
       the status source register follows it.
     - low
     - Document fault. The chapter Interface, section Clocks and resets,
       gives the window of two cycles for tap errors.
     - A scratch sweep of ``periphery_top_tb``. No committed test.
   * - 29
     - A drop whose slot mark is sampled up to one ``fe_clk`` cycle before a
       partner reset is not counted.
     - low
     - Document fault. The chapter Interface gives the window of one
       ``fe_clk`` cycle for drops.
     - A scratch sweep of ``periphery_top_tb`` from 2 to 30 ns; the committed
       drop sweep starts at 8 core cycles.
   * - 30
     - The ingest's event delay stage, which only ``bus_rst_n`` clears,
       samples the event request and flags decoded from front-end logic that
       a partner reset clears. A reset in the setup window of an ``fe_clk``
       edge during a drop can keep the request and clear some flags, so the
       drop arrives as a complete slot and is discarded uncounted while its
       sticky bit may be set.
     - low
     - None in the RTL. The request and every flag can only fall at a reset,
       so no count is added, the second delay stage contains metastability,
       and the chapter Interface allows the loss of a drop in that cycle.
     - Reasoned only. No simulation shows it.
