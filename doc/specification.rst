Doline-JD specification
=======================

Doline-JD is the joint detector of a TD-SCDMA handset modem. For each downlink
slot it takes the 864 received chips and the 16 channel taps of the upstream
midamble estimator, equalizes up to 16 codes of spreading factor 16 by minimum
mean-square-error block linear equalization, and then tracks the channel
through the slot. The first-pass decisions become virtual pilots, the taps of
four segments per data field are estimated again by least squares, and each
segment is detected again with its own taps. The soft symbols of the second
pass leave on the east edge for the demapper.

The block is one flat level, ``doline_jd``, in IHP SG13G2 at 120 MHz, with nine
of the kit's SRAMs. Two revisions share one outline and one pinout. The base
revision uses hard-decision pilots. The final revision uses soft pilots and is
built from the base by a change under ``eco/``.

The other chapters are the interface (ports, protocols, registers, resets and
fixed latencies), the detection algorithm (the exact arithmetic), the cycle
schedule, and the integration notes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ns)
     - Logic
   * - ``core_clk``
     - 120 MHz
     - 8.33333
     - All processing, the tap port and the symbol port
   * - ``fe_clk``
     - 30.72 MHz
     - 32.55208
     - Sample ingest and the write side of the burst buffer
   * - ``bus_clk``
     - 61.44 MHz
     - 16.27604
     - Control and status registers

The clocks are mutually asynchronous. The timing modes are ``func`` (normal
operation) and ``shift`` (scan shift at 25 MHz on all three clock ports, with
``scan_mode`` held at 1). In ``shift`` the ``scan_en`` port is timed like the
scan inputs, against each clock whose flops it reaches, so its buffer tree to
every scan enable pin is checked for setup and hold. Capture is not a separate
sign-off mode.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Sample ingest
     - ``jd_ingest``
     - fe_clk
     - Counts chips from the slot mark, checks the field marks, writes each
       slot into a free bank pair, and sends one event per slot to the core.
   * - Control registers
     - ``jd_regs``
     - bus_clk
     - Register file, descriptor commit, status and counters.
   * - Core port
     - ``jd_core_port``
     - core_clk
     - Core ends of the crossings, and the status counters.
   * - Tap input
     - ``jd_tap_input``
     - core_clk
     - The tap port and the register that holds one tap set.
   * - Pass sequencer
     - ``jd_sequencer``
     - core_clk
     - Pairs slots with descriptors and tap sets, runs the jobs of both
       passes, owns the memory ports and the lane allocation.
   * - Response builder
     - ``jd_response``
     - core_clk
     - Correlation blocks of a tap set from the tap autocorrelation and the
       code structure, and the despreading of matched-filter chips.
   * - Complex MAC array
     - ``jd_mac_array``, ``jd_mac_lane``
     - core_clk
     - Five lanes of 12-bit by 12-bit complex multiply, each with two
       accumulators of 31 bits per part. Operand A comes from the broadcast
       bus or either factor read bus, or is operand B itself for a square.
       Operand B comes from lane-local registers.
   * - Pivot unit
     - ``jd_pivot``
     - core_clk
     - Reciprocal square root of each pivot.
   * - Slicer and remodulator
     - ``jd_slicer``, ``jd_remod``
     - core_clk
     - Pilots from the pass-1 solutions, and the respread pilot chips.
   * - Symbol output
     - ``jd_output``
     - core_clk
     - Reads solved symbols from the solution memory after each segment and
       drives the symbol port.

Wrappers hold every cell that is not plain logic: ``jd_sram_*`` around each
macro, ``jd_clock_gate`` around ``sg13g2_slgcp_1``, ``jd_sync`` for
synchronizers and ``jd_reset_sync`` for reset release.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_burst0`` to ``u_burst3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Two slots, two banks each (even and odd chips), 432 words a bank, 12-bit I and Q a word
   * - ``u_core/u_mfsol``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Word ``16 s + k`` holds unknown ``(s, k)`` of field 1 and of field 2: matched-filter output, then forward, then back solution. Pass 2 keeps its segments in two areas of 96 words and the least-squares right-hand side in 16 words, and the final revision also keeps a copy of its pilot words here.
   * - ``u_core/u_factor0``, ``u_core/u_factor1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - One converged block row (256 words of ``C``, 120 of ``L``) and the exact first diagonal block (120 words)
   * - ``u_core/u_taps``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Midamble tap set and eight segment tap sets, then the edge terms of the matched filter or the least-squares residual terms
   * - ``u_core/u_pilots``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Pilots of both fields (one symbol of all 16 codes a word in the base, three pilots a word and the noise sums in the final revision), and in pass 2 the correlation blocks or the least-squares matrix

Every macro input comes from a register in its wrapper, and the read data is
captured by a register at the macro pins with no logic between, because the
512-word macros need about 6.6 ns from clock to data at the slow corner. The
read data of a request is available three cycles later. The read port of the
burst buffer is the exception: its inputs come straight from the request
register in ``jd_core``, so its data is available two cycles after that
register, and the MAC array spends the third cycle on a register after the
bank select. The delay inputs are tied to 1, the BIST ports are inactive, and
the macro enable is low whenever a macro is not accessed.

Unit sizes
----------

The plan gave the block about 31,000 logic cells, shared out below as a first
estimate of 32,800, which allows 1,800 for the logic that review rows 12 to 15
added (midamble edge removal, least-squares floor). The planned size is now the
per-unit table of the freeze: 132,540 cells with the hierarchy kept (``make
module-table``, run ``r19``) and 122,525 cells flat (run ``r20``). It is over
the specification's ceiling of 62,000 cells, and that row stays open in
``signoff/pending``, so the block is not signed off while it stands. The last
column says what holds each unit above its first estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate
     - Planned at the freeze
     - What sets the size
   * - MAC lane, each of five
     - 3,000
     - 12,800
     - the reciprocal-pivot multiply in every lane (about 3,500), the
       32-word register file in flops (3,240), the complex products (2,300)
   * - Response builder
     - 5,000
     - 32,000
     - one 16-term correlation entry a cycle, because the sequencer waits for
       the correlation step, and the despreader (9,900)
   * - Pivot unit
     - 1,500
     - 9,000
     - the 64-entry pivot register file and its two read ports (7,500)
   * - Pass sequencer and jobs
     - 4,000
     - 11,400
     - the look-ahead factor job and the registered stage-B ports
   * - Remodulator
     - 1,500
     - 3,100
     - the 128-pilot window (about 1,000)
   * - Result writer
     - 800
     - 1,500
     - one pending register per lane, since every lane can finish in one cycle
   * - All other units
     - 5,000
     - 11,200
     - the MAC array's buses, ingest, registers, core port, tap input, slot
       control, slicer, output, wrappers

Main sizes and margins
----------------------

The burst buffer holds two slots, so one slot can be written while the other
is detected. A slot of 864 chips in two banks is 432 words of a 512-word macro.

One block row of the factor has ``16 x 16 = 256`` entries of ``C`` and
``16 x 15 / 2 = 120`` strictly lower entries of ``L``. With the exact first
diagonal block (another 120) a factor macro holds 496 of its 512 words. The
pivots are 16-bit real values, 32 a factor, and sit in a register file beside
the pivot unit.

The table gives the words of each macro that the memory map of the chapter
Core schedule uses at some point of a slot.

.. list-table::
   :header-rows: 1

   * - Macro
     - Words
     - Used, base
     - Used, final revision
     - Contents that set the figure
   * - ``u_burst0`` to ``u_burst3``
     - 512
     - 432
     - 432
     - one bank of a slot, 432 of its 864 chips
   * - ``u_mfsol``
     - 512
     - 368
     - 444
     - 352 solution words, 16 words of the least-squares right-hand side, and in the final revision 76 more words of the pilot copy (352 to 427)
   * - ``u_factor0``, ``u_factor1``
     - 512
     - 496
     - 496
     - 256 of ``C``, 120 of ``L``, 120 of ``L_0``
   * - ``u_taps``
     - 256
     - 240
     - 240
     - 144 words of tap sets, 96 of edge or residual terms
   * - ``u_pilots``
     - 256
     - 252
     - 252
     - 44 pilot words, or 236 pilot words and 16 noise words, and ``D`` and ``B`` at 48 to 255

Every macro has at least 4 free words. ``u_pilots`` is the fullest, and its
only spare words are 44 to 47 in the base and 236 to 239 in the final
revision.

The SRAM read path is about 6.6 ns from clock to data at the slow corner. With
5% late derate on the macro (6.93 ns), 0.25 ns of setup uncertainty and the
capture flop's setup time, it fits the 8.33 ns period only if the data goes
straight into a register at the macro pins and the macro is clocked ahead of
that register. The clock tree stage takes the SRAM clock pins off the trees
and hangs each on a free-running node of its own clock's tree, chosen so that
a ``core_clk`` macro gets its clock about 0.8 ns ahead of the registers' mean
insertion delay at the slow corner. The ``fe_clk`` write ports lead by 0.3 ns,
for the macros' input hold time. A read then has the period plus that lead,
less the capture register's own skew, and sign-off setup slack holds in every
mode and corner (runs ``r37`` and ``r39``).

A slot lasts 675 us, which is 81,000 core cycles. The processing goal is
locked at 63,000 cycles a slot, against about 60,000 planned, and sign-off
checks it. The latency limit is 78,000 cycles from the last chip to the last
symbol, which leaves 3,000 cycles of the slot for the start of the next one.
The chapter Core schedule gives the cycles of each step, and the slot at four
to six lanes.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - fe_clk chips
     - core_clk
     - Through the two-port macros. The core reads a bank pair only after the slot event.
   * - fe_clk slot event toggle, with held flags (dropped, overrun, framing, pair)
     - core_clk
     - Two-flop synchronizer for the toggle, the flags qualified by it
   * - core_clk bank release toggles
     - fe_clk
     - Two-flop synchronizers
   * - bus_clk descriptor
     - core_clk
     - Held registers, qualified by a synchronized commit toggle
   * - core_clk descriptor-taken toggle
     - bus_clk
     - Two-flop synchronizer
   * - core_clk status and counters
     - bus_clk
     - Held registers, qualified by a synchronized update toggle
   * - bus_clk ``CTRL.ENABLE``
     - core_clk, fe_clk
     - Two-flop synchronizers of a level
   * - each reset port
     - every domain
     - Asynchronous assertion, two-flop synchronized release

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
8.333 ns with ``set_false_path -hold``. In scan shift, the paths from one
clock's input delay on ``scan_en`` into another clock's domain are bounded by
one shift period (40 ns) instead. No clock group or blanket false path is
used. No scan chain ends on a synchronizer's first stage.

Clock gating and idle power
---------------------------

Idle power is the standard-cell power with no slot assigned, clock tree
included. It must be at most 15% of the power at sustained full load in both
revisions. The core clock is therefore gated near its root: each processing
unit has its own ``jd_clock_gate``, enabled by the sequencer only while the
unit has a job. The always-on part of the core domain is the start logic, the
crossing ends, the status path, the tap register and the reset synchronizers. The test enable of
every gate is ``scan_en``.

The full-load workload feeds one slot every 81,000 core cycles. The idle
workload runs the same clocks with no slot assigned. The ratio is measured on
the routed netlist with extracted parasitics.

Test
----

Every flop is a scan flop. There are eight chains, balanced within each clock
domain: six on ``core_clk``, one on ``fe_clk`` and one on ``bus_clk``, so no
chain mixes clocks. ``scan_mode`` bypasses the reset synchronizers so that the
tester controls the resets. A scan shift simulation flushes every chain.

Floorplan and power
-------------------

The die is a rectangle with an aspect ratio of 3:2, long side east-west.
Utilization is the standard-cell area of the synthesized and scan-replaced
netlist divided by the core area less the macro area. The outline is set so
that the final revision starts at 54%, which brings the base near 50%.

The floorplan follows the data flow from west to east. The four burst buffers
sit at the west end in two pairs, each pair facing a shared channel of about
100 um, next to the sample pins and the ingest. The MAC array, pivot unit,
response builder and sequencer sit in the middle band, with the two factor
macros and the taps macro on the north and south edges closest to them. The
north factor macro and the south pair of factor and taps macros are centred
between the burst column and the solution macro, at least 40 um from the
burst column and 100 um from the east macros. The floorplan script stops on a
core smaller than this arrangement holds (2,026.6 x 1,179.1 um). The
solution and pilot macros sit toward the east, near the slicer, the
remodulator and the output stage. Every macro's pins face the logic. The
channels between macros are at least 40 um wide or hold a soft blockage. The
bus pins and ``core_clk`` enter through a gap in the north macro row.

Global placement starts each MAC lane whole. A first pass without timing
places every lane's own logic inside a square guide between the macros that
it reads, and the timing-driven placement then starts from that arrangement
with the guides removed. Without the guides, two of the five lanes fell into
three clusters each and their internal paths were among the worst after
global route (run ``r27``).

Signals route on Metal1 to Metal5. The power grid is Metal1 rails joined
directly to TopMetal1 vertical straps, which are the block's supply pins, and
Metal5 horizontal straps over each macro that cross its Metal4 supply pins and
join the TopMetal1 straps above. Metal5 straps across the standard-cell rows
left rails unconnected to TopMetal1, so the rows have none. TopMetal2 is left
to the modem. The static IR-drop limit is 3% per rail, with the feed points
where the modem's TopMetal2 grid crosses the TopMetal1 straps.

Verification
------------

The reference model implements the chapter Detection algorithm bit for bit. It
generates the test cases in ``tests/cases`` and reports the detection quality
against an exact floating-point equalizer. The self-checking top-level
testbench is written from this specification and compares every symbol with
the model's. The chapter Verification lists its runs.
