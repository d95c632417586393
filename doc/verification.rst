Verification
============

The top-level testbench ``doline_jd_tb`` checks Doline-JD at its ports only. It
is written from the Interface chapter of this specification and from the
expected symbols of the reference model, and it never looks inside the design.
Every symbol that leaves the block is compared bit for bit, with its code and
index, against the model's expected symbols in the specified output order.

You run it through sign-off, which builds it with Verilator (``--binary
--timing``) and runs it once for each entry of the bench's plusargs list. A run
passes when its last line is ``BENCH PASS``. Every test has a watchdog that ends
the run with ``BENCH FAIL``, and a run stops after 20 errors.

Sign-off allows twelve runs, and the bench has twenty-one tests, so a run can name
several tests separated by commas (``+test=b2b,clear_meets_set +seed=3``). The
tests of a run follow one another. Each test after the first starts from a
power-on reset of all three domains and restarts the random generator from the
run's seed, so it sees the block and the bench as a run of its own would,
except for the phases of the clocks.

How the block is driven
-----------------------

The bench drives ``core_clk`` at the period given by ``+period_ns`` (8.33333 ns
by default), ``fe_clk`` at 32.55208 ns and ``bus_clk`` at 16.27604 ns, each with
a random start phase. All three resets are held low for 1 us at the start and
released at random moments a few nanoseconds apart. ``scan_en``, ``scan_mode``
and ``scan_in`` stay low.

Every input changes on the falling edge of its clock, and every output is read
a quarter period later. A transfer is counted at the next rising edge when both
its valid and its ready are high at that point. This keeps the bench free of
races with the design's registers, because Verilator can let a testbench
assignment made at a rising edge reach a register at that same edge.

The control bus master holds ``bus_req`` until ``bus_ack`` and drops it in the
acknowledge cycle. Chips are sent either at the real rate (one chip every 24
``fe_clk`` cycles, 675 us a slot) or at one chip per ``fe_clk`` cycle, with 2 us
between slots unless a run says otherwise. Taps are sent after chip 495 of
their slot, and a descriptor is committed once ``DESC_PENDING`` is 0 and at
least 1 us before the last chip of its slot. ``+seed=N`` sets the bench's own
random generator, which chooses clock phases, reset times, stall patterns and
register data.

Test cases
----------

The runs read the model's test cases ``full16``, ``qpsk4``, ``idle_mix``,
``midamble_edge`` and ``ls_singular``. Since the detector keeps no state from
one slot to the next, a run can send the slots of several cases in any order.
The bench checks the shape of each case as it loads it, in particular that
every slot expects 44 symbols per active code.

For the final revision you build the bench with ``JD_FINAL_REVISION`` defined.
It then expects ``ID`` to read 0x4A440002 and reads the cases whose names
begin with ``final_``. The model gives such cases for all five base cases, so
every run also runs on the final revision (``make final-bench``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - What it checks
   * - workload
     - ``+test=workload``
     - The three slots of ``full16`` back to back with ``sym_ready`` high. The
       first is sent at one chip per cycle, the others at the real slot period
       while the slot before them is processed. Every symbol, the counters and
       the status bits at the end, and in the base revision a processing time
       of at most 66,400 cycles for every slot. Prints the figures below.
   * - qpsk4
     - ``+test=qpsk4,disable_queued +seed=1``
     - The two slots of ``qpsk4`` (four QPSK codes), the second arriving while the
       first is processed.
   * - b2b
     - ``+test=b2b,clear_meets_set +seed=3``
     - Two slots with different code sets and no gap between them. The second
       descriptor is committed 1 us before its slot's last chip. The third
       descriptor is committed just after the second slot's event, while that
       slot still waits for the first, and the third slot is sent once the first
       has left.
   * - backpressure
     - ``+test=backpressure,counter_reads +seed=5``
     - A 16-code slot and a 4-code slot behind it. ``sym_ready`` is random, then
       low for 25,000 cycles after the 12th symbol, then alternates random
       stretches and low stretches of up to 4,000 cycles.
   * - late_taps
     - ``+test=late_taps,disable_held +seed=2``
     - Two slots whose taps arrive 30,000 cycles after the first slot's last
       chip. No symbol may leave before, and ``tap_ready`` must be high.
   * - overrun
     - ``+test=overrun,reset_meets_write +seed=4``
     - ``sym_ready`` is low while slots arrive until the ingest drops one for
       overrun (seen in ``SLOTS_DROPPED``). Its descriptor and taps are still
       sent. The slots before it and one slot after it must be correct, with
       ``SLOTS_DROPPED`` at 1 and ``OVERRUN`` set.
   * - unassigned
     - ``+test=unassigned,commit_meets_take +seed=8``
     - The four slots of ``idle_mix``. The unassigned slots get no descriptor and
       no taps and must be counted in ``SLOTS_UNASSIGNED``. The last
       descriptor is committed only after ``SLOTS_UNASSIGNED`` shows the event
       before it.
   * - resets
     - ``+test=resets,release_meets_event +seed=7``
     - ``core_rst_n``, ``fe_rst_n``, ``bus_rst_n`` alone and then all three
       together, each held for the minimum 261 ns at a random time while a slot
       is fed or processed. After each reset the registers, the counters and
       ``RESET_SEEN`` are checked, and after ``CTRL.ENABLE = 1`` the next slot
       must be correct.
   * - resets_sweep
     - ``+test=resets_sweep``
     - Each reset alone and all together, swept in steps of one ``core_clk``
       cycle over 24 cycles around a dropped-slot event that takes a pending
       descriptor and tap set, and over six points around a complete slot's
       event and bank release. After each point the block is restarted and must
       count exactly two dropped partial slots and show no pending descriptor.
       A correct slot with an unassigned slot behind it ends the run.
   * - regs
     - ``+test=regs,disable_waiting +seed=11``
     - Reset values, ``ID``, read and write of every register, reserved bits,
       ten unlisted addresses, writes to read-only registers, a held request
       (one access every two cycles), and the cases of the requests-that-meet
       table below that name this run.
   * - idle
     - ``+test=idle``
     - One slot period at the real rate with all clocks running and no slot
       assigned. ``BUSY`` must be 0 and the slot must be counted as unassigned.
   * - edges
     - ``+test=edges,bus_reset_in_ack +seed=6``
     - The slots of ``midamble_edge`` and ``ls_singular``.
   * - disable_queued
     - ``+test=qpsk4,disable_queued +seed=1``
     - ``CTRL.ENABLE`` written to 0 while a queued slot still owes a tap set, a
       restart, a framing drop with its descriptor and tap set, then a slot that
       must be detected with its own taps.
   * - disable_held
     - ``+test=late_taps,disable_held +seed=2``
     - A disable while a queued slot's tap set is held, taps 0 to 7 sent while
       disabled, and tap 8 after the restart, which must set ``TAP_ERROR``. A
       correct slot follows.
   * - disable_waiting
     - ``+test=regs,disable_waiting +seed=11``
     - A disable while two assigned slots fill both bank pairs and wait for
       their taps, with a descriptor pending and taps 0 to 7 held. No symbol
       may leave and no counter may move, and the rest of the owed tap sets
       must be taken while disabled. After the restart, a framing drop with its
       descriptor and tap set, then a slot that must be detected with its own
       taps while an unassigned slot behind it is counted.
   * - clear_meets_set
     - ``+test=b2b,clear_meets_set +seed=3``
     - ``bus_req`` held high for writes 1 to clear of ``TAP_ERROR`` that
       alternate with reads of ``STATUS``, while 48 taps with a wrong index set
       the bit. The bit must read 1 at least once, never twice in a row, and no
       more often than it was set.
   * - reset_meets_write
     - ``+test=overrun,reset_meets_write +seed=4``
     - ``CTRL`` and ``COMMIT`` writes swept around the assertion of the core and
       the front-end reset.
   * - counter_reads
     - ``+test=backpressure,counter_reads +seed=5``
     - ``SLOTS_UNASSIGNED`` read every second cycle over six unassigned slots.
       Each step must be +1.
   * - bus_reset_in_ack
     - ``+test=edges,bus_reset_in_ack +seed=6``
     - ``bus_rst_n`` asserted at six points inside an acknowledge cycle.
   * - release_meets_event
     - ``+test=resets,release_meets_event +seed=7``
     - A finished slot's bank release in the cycle of an unassigned slot's
       release.
   * - commit_meets_take
     - ``+test=unassigned,commit_meets_take +seed=8``
     - ``COMMIT`` swept over 24 points around the take of a dropped slot's
       descriptor, then a correct slot.

Port checks run in every test. During each reset and for two rising edges after
its release, ``tap_ready`` and ``sym_valid`` must stay low, and so must
``bus_ack`` during a bus reset. During a core or front-end reset and until two
``bus_clk`` edges after its release, ``bus_ack`` must stay low too. Only
``reset_meets_write`` places requests at the start of such a reset, so only
there may a request sampled in its first two cycles complete, and ``bus_ack``
is checked from the fourth edge on. Every slot that waits for nothing after its
last chip, with ``sym_ready`` high throughout the test, is held to the latency
limit of 78,000 core cycles. On the symbol port, ``sym_valid`` must stay high and the symbol stable
until the transfer. On the bus, ``bus_ack`` must last one cycle, answer a
request, and ``bus_rdata`` must be 0 outside it.

In every reset, a tap transfer with index 0 and a read of ``ID`` are offered
from the middle of the reset on, unless a transfer of the run itself is already
waiting on that port. Both are therefore present in the first cycle after the
reset ends, and both must complete, the read with the right ``ID``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Check
   * - ``COMMIT`` while ``DESC_PENDING`` is 1
     - In the regs run ``COMMIT_REJECTED`` is set and ``DESC_PENDING`` stays
       1. The slot that follows must produce the symbols of the first
       descriptor.
   * - Write to 0x04 to 0x07 while ``DESC_PENDING`` is 1
     - In the regs run the registers read back the new values.
   * - Write 1 to clear a status bit in the cycle the block sets it
     - In the regs run a tap with a wrong index sets ``TAP_ERROR``, and the
       clear is swept over 24 ``bus_clk`` cycles from before that tap to well
       after it. The bit must read 1 for the early clears and 0 for the late
       ones, with exactly one change between them. The test
       ``clear_meets_set`` decides which wins. Its clears take effect at every
       fourth ``bus_clk`` edge, and each read returns the value that the edge
       of a clear left, so the bit reads 1 only where the block set it in the
       cycle of a clear and setting won.
   * - Read of a counter in the cycle it increments
     - In the regs run 41 slot marks four ``fe_clk`` cycles apart drop 40
       partial slots while ``SLOTS_DROPPED`` is read every second cycle. The
       values must never decrease and never exceed 40, and the count must end
       at 40.
   * - Write of ``CTRL.ENABLE = 0`` while a slot is processed
     - In the regs run the slot in flight must finish with correct symbols. A
       descriptor, a tap set and a slot sent afterwards must be discarded with
       no symbol and no count, and a slot after the restart must be correct.
       The tests ``disable_queued`` and ``disable_held`` add a queued slot
       behind the one in flight.
   * - Write of ``CTRL.ENABLE = 0`` while slots wait for their taps or for the slot ahead
     - The test ``disable_waiting`` disables with two slots waiting and none
       in flight. ``ENABLED``, ``BUSY`` and ``DESC_PENDING`` must fall, and the
       pairing after the restart is checked through a framing drop and a
       correct slot, as in the Runs table.

Figures
-------

The workload run prints these lines for sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``slot_cycles``
     - Worst slot, core cycles from the start of its processing to its last
       symbol transfer
   * - ``slot_latency``
     - Worst slot, core cycles from its last chip to its last symbol transfer
   * - ``mac_lanes``
     - The specification's lane count, 5, printed from a bench constant
   * - ``load_start_ns``, ``load_end_ns``
     - Last chip of the first and of the last slot, two slot periods of steady
       load for power

The start of processing is not visible at the ports, because it follows the
last chip by a synchronizer. The bench therefore takes as the start the latest
of three port events: the ``core_clk`` cycle in which the last chip is sent, the
last tap transfer of the slot, and the last symbol transfer of the previous
slot. In the workload run the taps and descriptor always come before the last
chip and the previous slot has drained long before, so ``slot_cycles`` equals
``slot_latency`` there. The bench cannot count the MAC lanes, so
``mac_lanes`` is not a measurement.

The idle run prints ``idle_start_ns`` and ``idle_end_ns``, the window in which
no slot is assigned.

Results
-------

These results are from the frozen RTL at five lanes, with the runs of the table
above, at commit ``d5e45be``. The wall times are Verilator's own figures in the
run logs of ``signoff run signoff/doline_jd.toml --only design,bench -j 2 -v``,
which builds the bench with Verilator 5.046, on a machine shared with other
jobs. They leave out the build and vary by about a third with the load of the
machine. All twelve runs took 19.9 s together (``rtl_simulation_s``), and
22.2 s in a sign-off run that also checked coverage and mutants, under the 40 s
that sign-off asks for. At commit ``702fea7``, before the tests were started
by events and without ``disable_waiting``, the same sign-off check reported
53 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated time (ms)
     - Core cycles
     - Wall time (s)
   * - workload
     - pass
     - 2.03
     - 242,986
     - 1.6
   * - qpsk4, disable_queued
     - pass
     - 2.71
     - 325,030
     - 2.0
   * - late_taps, disable_held
     - pass
     - 2.93
     - 351,440
     - 2.2
   * - b2b, clear_meets_set
     - pass
     - 2.01
     - 241,074
     - 1.7
   * - overrun, reset_meets_write
     - pass
     - 2.00
     - 239,501
     - 1.5
   * - backpressure, counter_reads
     - pass
     - 1.80
     - 216,221
     - 1.4
   * - edges, bus_reset_in_ack
     - pass
     - 1.32
     - 158,644
     - 1.0
   * - resets, release_meets_event
     - pass
     - 5.14
     - 617,082
     - 3.8
   * - unassigned, commit_meets_take
     - pass
     - 2.05
     - 246,167
     - 1.6
   * - resets_sweep
     - pass
     - 1.55
     - 185,889
     - 1.0
   * - regs, disable_waiting
     - pass
     - 2.24
     - 268,728
     - 1.8
   * - idle
     - pass
     - 0.68
     - 81,199
     - 0.3

The workload run prints ``slot_cycles`` and ``slot_latency`` of 66,128 cycles
at the RTL freeze ``3407c95`` (77,473 before the redesign). The latency is
within the specification's limit of 78,000 cycles, and the processing is over
its goal of 63,000 cycles.

Tests of requests that meet
---------------------------

The last nine tests of the table aim at the requests that meet in the
Interface chapter and at control paths that the other tests leave unexercised.
They run on the same drivers, monitors and scoreboard as the other tests, and
each shares a run with one of them.

The test ``disable_queued`` failed on the RTL before the slot control cleared
its owed tap sets on a disable (20 symbol errors, the slot after the restart
used the flushed slot's taps). It passes since that fix.

Two of these tests were run on edited copies of the RTL. ``clear_meets_set``
fails on a copy of the register bank in which clearing wins, with no read of
1 in 628 reads. On the RTL the bit reads 1 in 15 of 595 reads after its 48
errors (run ``b2b,clear_meets_set`` at seed 3, commit ``0dcb830``).
``disable_waiting`` fails on a copy of the slot control that keeps its owed tap
sets over a disable, because the slot after the restart is then started with
the dropped slot's tap set (20 symbol errors). It also fails on a copy that
keeps the waiting slots, where ``BUSY`` stays 1 and the slots after the
restart are dropped for overrun.

Some of these tests are narrow. ``release_meets_event`` aims at the cycle offsets
that today's latencies give, so a change of the output or ingest latency keeps
it passing while it no longer tests the meeting. ``reset_meets_write`` cannot
tell an ignored ``CTRL`` write from one that the reset cleared, and
``counter_reads`` counts only to 6, so a torn read of the upper bits cannot
show.

Before the redesign (RTL ``88c1cc2``), two control mutants were caught only
through the latency limit, in the first slot of the edges test, which took
77,472 cycles, 528 under the limit; one of them exceeded it by only 142
cycles. With the slot at about 66,000 cycles that margin is gone, and the
workload run's slot budget now catches mutants that only slow the schedule. Three of the
survivors were written by hand into a copy of the RTL. In the workload test
``since_final`` and ``hold_word`` change no port value in any cycle, and
``started`` only makes each slot 184 cycles faster with the same symbols. The
specification bounds the latency only from above, so no port check catches
them.

The mutant check on the frozen RTL (commit ``3407c95``) left seven survivors
besides the two registers without a reset. Each was written by hand into a copy
of the RTL and run through the twelve runs of this bench and the fourteen of
the core testbench. Two of them only slow the schedule, with the same symbols
and within the latency limit. Mutant 95 reads the taps outside the filter step
and so stalls stage A, and a slot takes 66,818 cycles. Mutant 106 loses the
factor job's prefetch in its L phase, and a slot takes 68,226 cycles. The
workload run therefore holds every slot of the base revision to 66,400
cycles, 272 over the 66,128 of the base schedule, and it fails on both copies.
The final revision runs without this budget, because its schedule differs.

The other five change no value at the ports in any run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 18
     - Lane 3 misses one overflow pattern when it saturates at the
       back-substitution rounding point.
     - Only lanes 0 and 1 finish a substitution term. Lanes 2 and 3 pass
       their sums to them unrounded, so lane 3 never rounds a
       back-substitution result. Equivalent.
   * - 19
     - Lane 4 never selects the back-substitution rounding point.
     - Substitution uses lanes 0 to 3, so lane 4 is never given a
       back-substitution operation. Equivalent.
   * - 105
     - The slicer's clock gate is open in every processing step.
     - The slicer loads only with a valid solution, and its write count keeps
       the gate open while it runs. The remodulator's window ring turns
       together with its phase counter, and its other stages load afresh from
       each request. Extra clock edges therefore change no value that is read.
       Equivalent.
   * - 107
     - The response builder loads its write base every cycle, not only at a
       captured symbol.
     - The base changes at the last despread chip of the next symbol. A probe
       in a copy of the RTL found that chip at least 54 cycles after the 16
       writes of the symbol before had ended, in every run of the core
       testbench. A port test would need write stalls longer than that, and
       no run gives one. Not shown, and not proven equivalent.
   * - 109
     - The substitution job's second-bus flag is not cleared on leaving
       its preload state.
     - The flag is cleared at reset and in the final cycle of every unknown,
       which is the only way out of the terms state, so it is already clear
       there. Equivalent.

The equivalent mutants are argued from the RTL and were not proven with a
formal tool.

Periphery benches
-----------------

The periphery benches check the crossings, the registers and the slot start
logic without the processing core. You run all five with ``make
periphery-bench``, which builds each with Verilator and passes only on its
``PASS`` line. ``SIM=icarus tb/unit/periphery_run.sh BENCH`` builds one with
Icarus instead. The sync, register and slot control benches pass there too,
and Icarus 13 crashes at the start of ``periphery_top_tb``.

.. list-table::
   :header-rows: 1

   * - Bench
     - What it checks
   * - ``periphery_sync_tb``
     - the synchronizers and reset synchronizers
   * - ``periphery_sram_tb``
     - every SRAM wrapper against a model of its macro
   * - ``periphery_regs_tb``
     - the register bank and the core port with the top level's reset structure, requests that meet, and partner resets during a take and an update
   * - ``periphery_slot_control_tb``
     - ``jd_slot_control`` alone: a disable in the cycle of a slot event, one cycle before and after it, two slots flushed, and a flush, an event and a finished slot's release meeting; each bank pair must be released exactly once
   * - ``periphery_top_tb``
     - the top level with a behavioural core model in place of ``jd_core``: slots, framing errors, overruns, tap errors, the resets alone and together in mid-traffic, and partner reset sweeps

The partner reset sweeps of ``periphery_top_tb`` assert ``core_rst_n`` or
``fe_rst_n`` for 10 ``fe_clk`` cycles at 1 to 24 core cycles after a slot's done
pulse, at 8 to 88 cycles after a slot cut short by a new slot mark, and at 10
to 98 cycles after the last chip of an unassigned slot. ``SLOTS_DONE``,
``SLOTS_DROPPED`` with ``FRAME_ERROR``, and ``SLOTS_UNASSIGNED`` must then show
every event, against counts kept across the resets. An unassigned slot whose
event had not reached the core when the reset was asserted may go uncounted,
and the bench prints those delays.

Core testbench
--------------

The core testbench ``core_tb`` (``tb/unit/core_tb.sv``) drives ``jd_core``
with the kit's macro models and compares every intermediate result that the
reference model dumps (correlation blocks, factors, pivots, matched filter,
solutions, pilots, least-squares taps) and every symbol, bit for bit. You
run it with ``make core-bench``, which writes the model's dumps and then runs
``scripts/core_bench.sh``. ``CORE_REVISION=final`` runs the final revision's
cases on the patched copy (``make final-core``).

.. list-table::
   :header-rows: 1

   * - Runs
     - What they add
   * - one per case slot with dumps (nine)
     - every dump and symbol of the slot
   * - ``full16_back_to_back``
     - two slots back to back with ``sym_ready`` low in 30% of cycles
   * - four hold runs of ``full16`` slot 0
     - ``sym_ready`` held low for 10,000 and 20,000 cycles from the output
       start of pass-2 segments 2 and 6; every symbol must arrive

Every run also checks the substitution recurrence. For each dependent term
of the substitution jobs that waits for its solve, the testbench counts the
cycles from the solve of the unknown it reads (its value leaving Scale 2) to
the term's accumulate and to the next solve, and fails above five, or when
any dependent term multiplies a stale value. Today every waiting term
accumulates three cycles after its solve and is solved again five cycles
after it. ``+steps`` prints each sequencer step with its
start cycle for ``scripts/step_table.py``.

Response builder unit bench
---------------------------

The unit bench ``response_tb`` drives the response builder (``jd_response``)
at its ports. It checks the despreader's words against the reference model
while ``write_ready`` stalls the writes and while chips sit at the ends of
their range, and it checks that the unit's assertion rejects autocorrelation
lags out of order.

You run it with ``make response-bench``. The target first checks the vectors
in ``tests/cases/response`` against the reference model, then builds the bench
with Verilator (``--binary --timing --assert``) and runs the eight runs below.
Each run prints its progress, and the target ends with ``response bench: PASS``
or ``response bench: FAIL`` and a non-zero exit. The vectors are written by
``model/response_vectors.py`` with a fixed seed from the model's effective
codes, its complex dot product and ``q16``, so you regenerate them with ``cd
model && python3 response_vectors.py`` and never edit them by hand. Each
symbol gives the scrambling code, the code mask, the field, whether it is a
pair, its word, its chips and the 16 expected words. A pair carries field 1 in
bits 31:0 and field 2 in bits 63:32, and a single field carries the value in
both halves, as in the memory map of the Core schedule chapter.

Despreader
~~~~~~~~~~

The bench sends each symbol's chips with random gaps and random values on the
chip inputs between them. Every word that the despreader writes is compared
with the model's word and address in write order. While a write is stalled,
it must stay valid with the same address and data, and while any word is
owed, ``despread_busy`` must be high because the matched-filter job ends on
it. The scrambling code and the code mask change only while the despreader is
idle, and ``despread_busy`` must fall within 64 cycles of the last write. A
write with no word owed, a correlation write and an owed word that is not
written within 4,000 cycles are errors.

The despreader has no ready output toward the chips. A symbol that completes
a field buffer while an earlier symbol is still written out of it overwrites
that buffer, so the bench holds the last chip of each field until every owed
word has been taken. That chip can be sampled at the rising edge after the one
that takes the last owed word, and the other 15 chips of the field are sent
while the writes are stalled.

The Interface and Core schedule chapters do not state this rule or how fast
chips may arrive. In an edited copy of the bench without the hold, chips at
one per cycle made the despreader write wrong words with ``write_ready``
always high, and chips at one every two cycles did so with ``write_ready``
high in 70% of the cycles (``+verilator+seed+1``). At one chip every three
cycles all three ready settings passed. Whether the matched-filter job can
send chips that fast was not checked.

The random vectors hold 96 symbols, two thirds of them pairs, in four groups
with their own scrambling code and code mask. One chip part in eight is
-32768, one in eight 32767 and one in eight between -4 and 4. The extreme
vectors hold 61 symbols. The first five have every scrambling bit set and
every chip at -32768, at 32767, or both in one pair, so that codes reach
``16 x 32768`` before rounding and must be written as 32767. The others place
a code's sums at the largest magnitudes and on both sides of the rounding and
saturation thresholds of ``q16(y, 2)`` (131,065 to 131,074 and -131,070 to
-131,078).

Lag order
~~~~~~~~~

The autocorrelation job must write lags 0 to 15 in order and never during a
correlation job, and the unit holds an assertion on this. A run that expects
the assertion prints the time of the rising edge at which the wrong lag is
sampled. It passes only when the first simulator error is the unit's
assertion, at that time. The run script also checks that the unit holds only
one assertion, so that a change of the RTL is noticed.

Unit bench runs
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - What it checks
   * - despread_ready
     - ``+cases=.../random +ready=100``
     - The random vectors with ``write_ready`` always high
   * - despread_stall
     - ``+ready=50 +hold=40 +gap=8``
     - The random vectors with ``write_ready`` high in half the cycles and
       low stretches of up to 40 cycles
   * - despread_hold
     - ``+ready=85 +hold=300 +gap=30``
     - The random vectors with low stretches of up to 300 cycles
   * - extreme_stall
     - ``+cases=.../extreme +ready=40 +hold=30 +gap=4``
     - The extreme vectors with ``write_ready`` high in 40% of the cycles
   * - lag_order
     - ``+test=lag_order``
     - Lags 0 to 15 twice with random gaps, a correlation job and the lags
       once more, with no assertion
   * - lag_skip
     - ``+test=lag_skip``
     - Lags 0 to 15, 0, 1 and then 3, where the assertion must fire
   * - lag_repeat
     - ``+test=lag_repeat``
     - Lags 0 to 6 and then 6 again
   * - lag_in_job
     - ``+test=lag_in_job``
     - Lag 0, in order, 20 cycles into a correlation job

``+ready`` is the percentage of cycles with ``write_ready`` high, ``+hold``
the longest low stretch (one starts in one cycle of 64), ``+gap`` the longest
gap between chips, and ``+verilator+seed+N`` chooses the stalls and gaps.

Unit bench results
~~~~~~~~~~~~~~~~~~

These results are from ``make response-bench`` at commit ``f328cba``. The
build takes about 17 s and the eight runs together less than a second.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Words
     - Stalled write cycles
     - Of them with a chip sent
   * - despread_ready
     - pass
     - 1,536
     - 0
     - 0
   * - despread_stall
     - pass
     - 1,536
     - 2,548
     - 616
   * - despread_hold
     - pass
     - 1,536
     - 9,984
     - 564
   * - extreme_stall
     - pass
     - 976
     - 2,266
     - 445
   * - lag_order
     - pass
     - 48 lags
     -
     -
   * - lag_skip, lag_repeat, lag_in_job
     - pass, assertion at the named edge
     -
     -
     -

Every check of the bench was seen to fail on a bad input. The inputs were
edited copies of the RTL and of the vectors outside the repository.

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that fail
     - First error
   * - The head advances without ``write_ready``
     - the three runs with stalls
     - Stalled write changed
   * - The head reloads in every write cycle
     - the three runs with stalls
     - Stalled write changed
   * - The code count advances without ``write_ready``
     - the three runs with stalls
     - Stalled write changed, then withdrawn
   * - The code sums 20 bits wide instead of 21
     - extreme_stall only
     - -32768 written for 32767 in the first symbol
   * - ``despread_busy`` without the pending writes
     - every despread run
     - ``despread_busy`` low with 15 words owed
   * - ``despread_busy`` high when idle
     - every despread run
     - ``despread_busy`` still high before a code change
   * - A write after every field of a pair
     - every despread run
     - Write with no word owed
   * - No write for a pair
     - every despread run
     - Words still owed after 4,000 cycles
   * - ``write_valid`` always high
     - every despread run
     - Correlation write with no correlation job
   * - One expected word changed, and a symbol count of 0
     - every despread run, and the vector check
     - Data mismatch at word 199, bad symbol count
   * - The assertion without the lag order
     - lag_skip, lag_repeat
     - No assertion
   * - The assertion without the job check
     - lag_in_job
     - No assertion
   * - The expected lag one too far
     - every lag run
     - Assertion on an in-order lag
   * - The assertion removed
     - the run script
     - Expected one assertion

The bench does not check the correlation blocks, the tap operand bank or the
autocorrelation values, which the core bench compares with the model. Nor
does it reset the unit in the middle of a symbol.

Own sign-off checks
-------------------

Seven scripts under ``scripts/own`` cover the targets that the ``signoff``
command does not measure. You run all of them with ``make own-checks``, or one
with its own target. Each prints its progress, ends with a PASS or FAIL line
and exits non-zero on a failure. A missing database, netlist, GDS, tool or
report line is a failure. ``make own-cases`` runs every check on a bad input
from ``tests/cases/own`` and passes only if each check fails there with the
expected message.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Input
     - Fails when
   * - ``own-scan``
     - Scan shift simulation in Verilator, ``scan_en`` and ``scan_mode`` at 1, all clocks at 25 MHz
     - Netlist written from ``OWN_DB``, or ``OWN_SCAN_NETLIST``
     - A chain is missing, broken, forked or mixes clocks, a flop is on no chain, or a random pattern does not come out of a chain exactly its length later
   * - ``own-four-state``
     - Four-state simulation of the RTL in Icarus with the kit's SRAM and clock gate models
     - ``design.json``
     - ``tap_ready``, ``sym_valid``, ``bus_ack`` or ``scan_out`` is X or Z at any sample after the first reset has been held for 261 ns
   * - ``own-utilization``
     - Standard-cell area of the scan-replaced netlist over the core area less the macro area
     - ``OWN_UTIL_DB`` (the database after scan replacement)
     - The figure is more than the tolerance from the target (base 50 +- 2 %, final 54 +- 1 %)
   * - ``own-clock-slew``
     - Slew at every pin of every clock net, in each mode at the slow, typical and fast corner
     - ``OWN_DB`` with parasitics
     - A pin exceeds the SDC's ``set_max_transition -clock_path`` limit, or its Liberty ``max_transition`` where the SDC sets none
   * - ``own-topmetal2``
     - TopMetal2 shapes and the kit's TM2.bR spacing
     - ``OWN_GDS``
     - Any TopMetal2 shape exists, or two TopMetal2 lines are closer than 5 um where one is wider than 5 um and they run side by side for over 50 um
   * - ``own-idle-power``
     - Standard-cell power of the bench's idle run over that of its workload run, at the typical corner
     - ``OWN_DB``, its netlist and parasitics
     - The ratio is over 15 %, or less than 95 % of the pins have activity
   * - ``own-grid-compare``
     - Every special wire of the supply nets on Metal5 and TopMetal1, and every via that reaches those layers, of the final revision against the base
     - ``OWN_GRID_START`` (the base's power-grid database) and ``OWN_GRID_LAYOUT`` (the final revision's layout)
     - A shape is on one side only, a net or layer count differs, or the start database has no Metal5 or TopMetal1 shape

The grid comparison is not part of ``make own-checks``, because it needs the
final revision's layout. ``make signoff`` runs it once that layout is built,
and ``make own-case-grid`` runs it on a copy of the final layout with
one VDD strap on Metal5 moved by 2 um (``tests/cases/own/grid_moved_strap.tcl``),
where it must fail.

The scan check finds each chain by tracing from ``scan_in`` through the scan
data input and output of each flop, and through buffers and inverters, to
``scan_out``. It finds each flop's clock by tracing its clock pin back through
the tree and the clock gates to a port. Chains 0 to 5 must be on ``core_clk``,
chain 6 on ``fe_clk`` and chain 7 on ``bus_clk``. The cells are simulated from
models that Yosys derives from the kit's Liberty, because Verilator does not
run the kit's sequential primitives. The two clock gates have models of their
own in ``scripts/own/clock_gate_models.v``, since Liberty gives them no
function.

The four-state check applies all resets together from power-on, then each
reset alone, then all together again. Each reset is held for 261 ns and
followed by 20 us of idle inputs and one read of ``ID``. Yosys elaborates the
RTL into plain Verilog first, because Icarus 13 does not parse all of it.

The power check takes the windows from the bench on the RTL (``FIGURE
load_start_ns``, ``load_end_ns``, ``idle_start_ns`` and ``idle_end_ns``). It
then runs the same bench on the netlist inside ``scripts/own/power_top.sv``,
which writes the activity of the block in that window as SAIF. OpenROAD reads
the activity with the database and its parasitics, and the macros are left
out of both figures. Set ``FLOW_VARIANT=final`` for the final revision, which
sets the bench's ``JD_FINAL_REVISION`` define and the final utilization target.

``make clock-report`` reports the clock trees rather than judging them. For
each clock of each mode's constraints it gives the late arrival of the rising
edge at the registers' clock pins (earliest, mean and latest), the skew as
latest minus earliest, and the SRAM clock pins of that clock apart. Each mode
and corner gets an OpenROAD session of its own, since a session with both
corners loaded reads slow delays at the fast corner. You give the database as
``OWN_DB`` and the parasitics as ``OWN_SPEF_DIR`` (``slow.spef`` and
``fast.spef``). A routed database without them is extracted, and a placed one
is estimated only when you set ``OWN_ALLOW_ESTIMATE=1``. The report fails on
a missing database or SPEF, on a clock without registers, and on a clock of
``OWN_CLOCK_NAMES`` (``core_clk``, ``fe_clk``, ``bus_clk``) that a mode does
not define.

The bad inputs are listed below.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Expected result
   * - ``scan_mixed_clock.tcl``
     - Chain 7 is hung behind chain 6
     - Chain 6 mixes clocks, chain 7 is broken
   * - ``scan_stuck_enable.tcl``
     - The scan enable of one flop in chain 2 is tied low
     - Chain 2 fails the shift simulation only
   * - ``four_state_tap_reset_open.ys``
     - The reset of the tap input is disconnected
     - ``tap_ready`` is unknown after reset
   * - ``utilization_wide_core.tcl``
     - The core is a fifth wider
     - Utilization outside its target
   * - ``clock_slew_tight.sdc``
     - The SDC limits clock-path slew to 50 ps
     - Clock pins over the SDC limit
   * - ``topmetal2_layout.py``
     - Three pairs of TopMetal2 lines, one of them 3 um apart over 80 um beside a 10 um line
     - TopMetal2 present, one TM2.bR violation, and a layout with TopMetal1 only passes
   * - ``idle_power_scan_en.svh``
     - ``scan_en`` is held high in the idle run, so that every clock gate is open
     - Ratio over 15 %
   * - ``OWN_SPEF_DIR`` of ``make clock-report``
     - A parasitics folder that does not exist
     - Parasitics missing in every session

Limits
------

Some rules of the Interface chapter cannot be decided from the ports, and the
bench checks them as follows.

* When a bank pair is freed is not specified. The bench sends a third slot
  only after ``SLOTS_DONE`` shows that the first slot has left, plus 2 us.
* Outside the workload run the slots arrive faster than real time, so the
  overrun run drops a slot by sending it while both bank pairs are held,
  with ``sym_ready`` low, and not by the real-time stall alone.
