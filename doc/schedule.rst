Core schedule
=============

The core runs a slot as a fixed program of jobs. A job is a small state
machine in the sequencer that issues one operation per lane per cycle,
together with the macro reads that feed it. The MAC lanes, the response
builder, the pivot unit, the slicer and the remodulator do the arithmetic of
the chapter Detection algorithm, and every sum is exact, so the order in which
a job issues its terms never changes a result. This page gives the cycle
schedule that the RTL implements at ``LANES = 5`` and the model of it in
``model/schedule.py``.

You get the model's figures for four to six lanes with ``make model-schedule``.
The measured figures are core cycles from the core testbench
(``scripts/core_bench.sh``) on the case ``full16`` (16 codes, mixed QPSK and
16QAM), slot 0, with ``sym_ready`` held high. You get them per step by running
the testbench with ``+steps`` and passing its log to ``scripts/step_table.py``.

Issue and lane pipeline
-----------------------

A job issues an operation in cycle ``c``. The macro requests of that cycle
leave the sequencer through one register stage in ``jd_core``, the read data
returns in cycle ``c + 4``, and the MAC array registers the broadcast bus, the
factor buses and the solution bus once more before they fan out to the lanes.
The array therefore delays every operation and its broadcast-bus descriptor by
five cycles. A lane then runs the stages below.

The burst read is the exception. Its request register in ``jd_core`` drives
the burst macro pins directly, because the burst wrappers have no request
register, so its data returns in cycle ``c + 3``. The array registers the chip
of the selected bank in that cycle and removes the edge term in the next, so
the chip meets the other buses at the same point. The burst banks sit in two
corners of the west edge, and this keeps the bank select and the path to the
broadcast register in separate cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - Operand
     - ``c + 5``
     - Selects operand A from the broadcast bus or a factor bus (zero for an operation without a multiply), reads operand B from the lane register file or the write-hold register, forms the radix-4 Booth digits of B, writes a register-file load or a preload
   * - Multiply 1
     - ``c + 6``
     - Takes B and its digits from the write-hold register if the bypass of the operand stage is set, uses B as operand A too for a square (``A_SELF``), and forms each 12 by 12 product in two parts from the Booth digits of B, with the signs of the conjugates and the negation
   * - Multiply 2
     - ``c + 7``
     - Adds the parts into the complex product
   * - Accumulate
     - ``c + 8``
     - Adds the product, the preload and, for two-bus substitution, the partner lane's sum into the 31-bit accumulator that the operation names, then rounds at the mode's point and saturates to 16 bits
   * - Scale 1
     - ``c + 9``
     - Multiplies by the reciprocal pivot in two parts split on its Booth digits and adds the rounding constant
   * - Scale 2
     - ``c + 10``
     - Saturates, picks the final value by a one-hot select and presents it as the lane's result and its register-file write

Each lane has two accumulators. An operation names the one it adds into, and
the factor job uses the second one to start the next column while an entry of
the current column waits for its pivot. Every other job uses the first one.

Register-file writes and the operand bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane writes its register file from three sources, in this order of
priority: its own solved value in the Scale 2 cycle, the partner lane's solved
value in two-bus substitution, and a load of the operand stage. Every write
goes first into a write-hold register and reaches the file at the end of the
next cycle, so that the wide read select starts from flops. An operation
whose operand stage reads the same register gets the value as follows, where
``w`` is the cycle in which the write is made.

.. list-table::
   :header-rows: 1

   * - Operand stage of the reader
     - Source of operand B
   * - ``w``
     - The operand stage sets the bypass. In Multiply 1 the lane takes B from the write-hold register and forms its Booth digits there.
   * - ``w + 1``
     - The operand stage selects the write-hold register by its address.
   * - ``w + 2`` and later
     - The register file

A solved value is written in its Scale 2 cycle, ``w = c + 10`` for a final
issued in cycle ``c``. A term issued five cycles after that final has its
operand stage in cycle ``c + 10`` and takes the value through the bypass. It
accumulates in cycle ``c + 13`` and, if it is the last term of the next
unknown, that unknown is solved in cycle ``c + 15``. A term issued four cycles
after the final would read the old register content, so five cycles is the
least issue distance on a chain of unknowns.

In two-bus substitution lanes 0 and 1 solve the unknowns, and lanes 2 and 3
take a copy of each solved value one cycle later (``w = c + 11``), because
the copy is registered in ``jd_mac_array`` on its way between the lanes. The
term with the unknown solved last is always issued on lane 0 or 1. A lane 2
or 3 term reads that unknown at the earliest as the term before the last of
the unknown after the next one, which is issued at least one cycle after the
next unknown's final, so at least six cycles after the final of the unknown
that it reads. Its operand stage is then in cycle ``c + 11`` or later, which
the table above covers.

The substitution recurrence of the specification (chapter Interface, section
Fixed latencies) runs from the Scale 2 cycle that solves an unknown to the
Accumulate cycle of the term that adds it into the next unknown. It is three
cycles when that term is issued five cycles after the final, and one unknown
is then solved every five cycles on a chain. The substitution job issues the
term exactly then whenever it waits only for the unknown solved last, because
the job is never stalled. An assertion in ``jd_job_substitution`` fires if
such a term is issued more than two cycles after it is allowed, which would
put its accumulate more than five cycles after the solve. A copy of the job
that waits nine cycles makes it fire. The assertion holds with back-pressure
on ``sym_ready``, because the substitution reads ``u_mfsol`` ahead of every
other user, reads in pass 2 only the factor macro that stage A does not
write, and runs before its segment's symbols are read out.

Buses and ports
---------------

Lane 0 belongs to stage B in pass 2, lanes 1 and up to stage A. Each macro port
is granted in the order below, and a stage-A job stalls for a cycle when its
read meets a higher user. Stage B never stalls. Its reads and lane operations
are registered and leave one cycle after the substitution job forms them, so
the stage-A stall and the port selects are formed from flops.

.. list-table::
   :header-rows: 1

   * - Macro
     - Users in order of priority
   * - ``u_mfsol``
     - stage-B preload reads, lane results, despread words, stage-A reads, symbol output reads
   * - ``u_factor0``, ``u_factor1``
     - lane results, factor copy, stage-B reads, stage-A reads
   * - ``u_taps``
     - lane results, tap-set and segment-tap writes, stage-A reads
   * - ``u_pilots``
     - lane results, correlation blocks, slicer, stage-A reads

The final revision adds three users. The soft slicing pass reads the noise
words and the solutions while no other job runs. The pilot copy reads the 236
pilot words of ``u_pilots`` and writes them into ``u_mfsol``, and each
segment after the first loads its pilot window from that copy. Its ports are
granted in this order.

.. list-table::
   :header-rows: 1

   * - Macro
     - Users in order of priority, final revision
   * - ``u_mfsol``
     - pilot copy writes, soft slicing reads, stage-B preload reads, lane results, despread words, stage-A reads, pilot window reads, symbol output reads
   * - ``u_pilots``
     - lane results, correlation blocks, slicer writes, soft slicing reads, stage-A reads, pilot copy reads

The pilot copy starts as the soft slicing pass ends. It reads the pilot words
in address order, one in each cycle in which no other user wants
``u_pilots``, and writes each word into ``u_mfsol`` five cycles after its
read. Segment 0 takes its pilot window from the soft slicing pass's own
writes, so it does not wait for the copy. Segment 0's least squares must not
write its matrix ``A`` (words 48 to 183) before the copy has read those
words. No interlock holds these writes back. The order rests on the schedule,
which runs the copy of 236 words at the start of that least squares, and an
assertion in ``jd_sequencer`` fires if any write to ``u_pilots`` meets the
copy while it runs. The window of every later segment is read from the copy
while the segment before it runs its matched filter, long after the copy has
ended.

Memory map
----------

.. list-table::
   :header-rows: 1

   * - Macro
     - Words
     - Contents
   * - ``u_mfsol``
     - 0 to 351
     - pass 1 ``y``, ``z``, ``d``, word ``16 s + k`` with field 1 in bits 31:0 and field 2 in bits 63:32
   * - ``u_mfsol``
     - 0 to 95, 256 to 351
     - pass 2 ``y``, ``z``, ``d`` of even and odd segments, the value in both halves
   * - ``u_mfsol``
     - 496 to 511
     - least-squares right-hand side, then the tap change
   * - ``u_factor0``, ``u_factor1``
     - 0 to 255, 256 to 375, 384 to 503
     - ``C[i][j]`` at ``16 i + j``, kept ``L[i][j]`` at ``256 + i(i-1)/2 + j``, first block ``L_0`` at ``384 + i(i-1)/2 + j``
   * - ``u_taps``
     - 0 to 15, 16 to 143
     - midamble taps, segment taps at ``16 + 16 s + l``
   * - ``u_taps``
     - 160 to 255
     - edge terms of the matched filter, then the least-squares residual terms
   * - ``u_pilots``
     - 0 to 43
     - pilot levels of symbol ``s + 22 (f - 1)``, four bits per code
   * - ``u_pilots``
     - 48 to 119, 128 to 255
     - lower triangle of ``D`` by column pairs, ``B`` at ``128 + 8 j + i/2``
   * - ``u_pilots``
     - 48 to 183
     - least-squares matrix ``A``, lower triangle, one entry a word
   * - ``u_pilots``
     - 0 to 235, 240 to 255
     - final revision: pilot words of both fields, three pilots a word, and the noise sums
   * - ``u_mfsol``
     - 96 to 255, 352 to 427
     - final revision, pass 2: copy of pilot words 0 to 159 and 160 to 235

The reciprocal pivots sit in a 64-entry register file in the pivot unit, 16 for
each factor area. Lane 0 reads them on a port of its own, and lanes 1 and up
share a second port, which is correct only while every operation of those
lanes that is scaled in one cycle names the same pivot. The factor job forms
one pivot index for all its lanes, and an assertion in ``jd_sequencer`` checks
the rule on every issued operation.

Pivot unit
----------

The pivot unit finds the largest 16-bit root ``r`` with ``r^2 t <= 2^(2 P_PIV)``
one bit a cycle, from the top bit down. It keeps the remainder
``2^(2 P_PIV) - r^2 t``, the middle term ``2^(i+1) r t`` and the power
``2^(2i) t`` for the bit ``i`` under test, and accepts the bit when the middle
term and the power fit in the remainder. One carry-save row and one split
adder make the test, a second adder forms the middle term of the next bit, and
the pivot is written 16 cycles after the start (``PIVOT_CYCLES`` in
``jd_core_pkg``). A final that needs the new pivot is issued 18 cycles after
the operation that delivers its argument, which covers the lane's nine cycles
from issue to the wide result, the 16 cycles of the unit, and the lane's pivot
read, which starts seven cycles after issue.

Factor job
----------

The factor job puts one row of the block row in each stage-A lane, in groups
of ``LANES - 1`` rows (four groups of four at ``LANES = 5``). Each lane keeps
its own row's ``C`` and ``L`` entries in its register file, and the entries of
the other row of each product come over the factor bus. For each group the
job runs two phases.

* The C phase solves ``C[i][j]`` for ``j = 0..15`` with the diagonal block of
  the row above. Column ``j`` has ``j`` terms, and the last one, with
  ``C[i][j - 1]``, also finishes the entry, so a column takes ``j`` cycles but
  at least six.
* The L phase forms ``L[i][j]`` for the columns up to the group's last row and
  sends the pivot row's sum to the pivot unit. A column whose pivot row is in
  an earlier group has ``16 + j - 1`` terms and a final that carries the last
  term.

In the columns of the group's own rows, the pivot row issues its last term as
the pivot operation, and the job goes straight on with the terms of the next
column on the other accumulator. The rows below finish the waiting column
once its pivot is written, 18 cycles after the pivot operation. The job then
starts the column after the next at once, and the pivot operation of the new
pivot row goes out on that row's own lane, which has no work in that column,
five cycles after the final. The last term of that pivot operation is the
square of the row's own entry ``L[j + 1][j]``, which the final has just
solved. The operation reads the entry as operand B from the lane's register
file and selects B as operand A as well (``A_SELF``, with operand A
conjugated), so it needs no factor bus. Its operand stage falls in the
final's Scale 2 cycle, and the bypass of section Register-file writes and the
operand bypass delivers the entry in Multiply 1. The pivot latency is
therefore hidden behind the 16 and more terms of the next column in a factor
step. The first block row has no ``C`` terms, so there the chain of pivot
operation, final (18 cycles later) and the next pivot operation (5 cycles
after the final) sets the pace, at no less than 23 cycles a column.

A column's preloads of ``D`` or ``B`` are issued on the bus alongside the
terms of the column before, from the cycle of that column's first term.

The job waits for four distances, all counted from the issue of an operation.

.. list-table::
   :header-rows: 1

   * - Wait
     - Cycles
     - Reason
   * - A term with the entry solved last, after that entry's final
     - 5
     - The lane's recurrence through its operand bypass
   * - Finals of one lane
     - 6
     - The result writer takes one lane a cycle, lane 0 first, and must write every stage-A result before the lane's next one arrives
   * - A factor read of an entry of the group's own rows, after its final
     - 16
     - Lane pipeline, one writer cycle for each lane and the macro request register
   * - A final scaled by a new pivot, after the pivot operation
     - 18
     - Lane to the wide result, the pivot unit's 16 cycles, and the pivot read

The result writer takes the factor macro ahead of stage A, so a factor read stalls
for each entry that is written back. In pass 2 every factor read is from the
macro that the job writes, which costs about 360 cycles of a factor step.

These stalls can't be removed by a different order of reads and writes,
because the macro's single port is nearly full. A pass-2 factor step makes
1,336 reads (480 in the C phases, 856 in the L phases, where the last column
of a group has no final) and 376 writes (256 entries of ``C`` and 120 of
``L``), so the port is busy in 1,712 of the step's 1,864 cycles. Writes held
back for the 152 idle cycles would need a buffer of many entries and a longer
read-after-write distance in the job. Only taking reads or writes off
this macro shortens the step.

The first factor reads only ``D``. The response builder writes the words of
``D`` in address order, column by column, and each code's column of ``B``
right after its column of ``D``. Column ``c`` of the lower triangle of ``D``
takes ``8 - c / 2`` words. The sequencer counts the finished columns from the
writes below word 128 alone and starts the first factor inside the
correlation step once column 0 is in, and the factor job preloads a column of
``D`` only after the builder has written it. The first-factor step then takes
only the part of the factor that is left when the correlation ends. Two
assertions in ``jd_sequencer`` check that ``D`` is written in address order
and that the factor reads no word of ``D`` before it is written.

Pass 1
------

Pass 1 runs one job at a time. The factor steps and the matched filter use
lanes 1 to 4, and the substitution uses lanes 0 to 3 with both factor buses,
two terms a cycle. Both macros must therefore hold every entry that the
substitution reads. The first factor writes the exact first block row into
both factor macros at once, and the kept row (words 0 to 375) is copied into
the other factor macro beside the matched filter. Block row 0 is therefore
solved at two terms a cycle like every other block row.

.. list-table::
   :header-rows: 1

   * - Step
     - Units and buses
     - Cycles, measured
     - Cycles, model
   * - Tap load
     - sequencer
     - 17
     - 17
   * - Autocorrelation
     - lanes, response builder
     - 111
     - 111
   * - Correlation blocks, with the first factor from column 0 of ``D``
     - response builder, lanes, pivot unit
     - 539
     - 539
   * - Rest of the exact first block row
     - lanes, pivot unit, both factor macros
     - 165
     - 165
   * - Two factor steps
     - lanes, pivot unit, both factor buses
     - 3,280
     - 3,268
   * - Matched filter of both fields, copy of the kept row
     - lanes, broadcast bus, despreader
     - 3,551
     - 3,552
   * - Substitution of both fields and slicing
     - lanes 0 to 3, both factor buses, slicer
     - 8,611
     - 8,472
   * - Total
     -
     - 16,273
     - 16,124

Pass 2
------

Pass 2 overlaps two stages. Stage A builds segment ``s + 1`` on lanes 1 to 4
and the broadcast bus, with its factor in macro ``(s + 1) mod 2``. Stage B
solves segment ``s`` on lane 0 from the other macro and then sends its
symbols. Stage A is the longer one in every segment, so a segment takes the
stage-A time. The table gives the six-symbol segment 0 of field 1.

.. list-table::
   :header-rows: 1

   * - Stage A step
     - Cycles, measured
     - Cycles, model
   * - Pilot window and midamble taps, least squares (residual, Gram matrix by diagonals, right-hand side)
     - 1,836
     - 1,836
   * - Factor of the least-squares matrix and its floor check
     - 574
     - 567
   * - Tap change on lane 1, segment taps
     - 338
     - 337
   * - Autocorrelation and correlation blocks, with the first factor from column 0 of ``D``
     - 650
     - 650
   * - Rest of the exact first block row
     - 165
     - 165
   * - Factor step from it
     - 1,864
     - 1,854
   * - Edge terms, matched filter, hand-off
     - 600
     - 600
   * - Segment total
     - 6,027
     - 6,009

A five-symbol segment takes 5,811 cycles (segment 1), because its least
squares and matched filter are shorter. The model gives stage B about 4,160
cycles for a six-symbol segment and its symbols.

Stage A hands a finished segment to stage B only when stage B is idle, that
is when the substitution of the segment before has ended and the symbol
output has sent its last symbol. The hand-off is the step that follows the
matched filter. Stage A of segment ``s + 2``, which writes its
matched-filter output into the ``u_mfsol`` area of segment ``s``, starts only
after that hand-off, so it never overwrites a symbol that has not been sent.
While ``sym_ready`` is low, stage A therefore waits at the hand-off once it
has used up its lead over stage B, and every further cycle of back-pressure
adds one cycle to the slot. The model puts the smallest lead at 1,602 cycles
(stage A of segment 1 at 5,758 against stage B of segment 0 at 4,156).

The last segment is solved on both factor buses, from the last factor in both
macros. When stage B is already idle as the last segment's first factor
starts, the factor steps write it into both macros. Otherwise, when stage B is
idle as the last segment's matched filter starts, which it is in the normal
schedule, the last factor is copied into the other macro beside that filter,
and the last segment is solved in 2,361 cycles after the filter. When stage B
is busy at both points, because its output is held back, the hand-off waits
until it is idle, the factor is then copied (504 words, one a cycle), and the
last segment is solved after the copy.

Totals
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Model
     - Limit or goal
   * - Slot start to last symbol, core testbench
     - 66,112
     - 65,678
     - 63,000 locked goal
   * - Slot cycles and latency, top-level workload run (``FIGURE slot_cycles``, ``FIGURE slot_latency``)
     - 66,128
     - 65,688
     - 78,000, and 74,100 with 5% margin
   * - Pass 1
     - 16,273
     - 16,124
     -

The measured figures are from commit ``aa71a5c``: the core testbench
(``scripts/core_bench.sh``, 14 of 14 runs pass at each lane count) and the
top-level testbench (``scripts/run_bench.sh``, 12 of 12 runs pass). The final
revision's workload run (``make final-bench``, 12 of 12 runs pass) takes
66,506 cycles at the same commit.

The slot misses the 63,000-cycle goal by 3,112 cycles (4.9%). The latency
has 15.2% margin to its 78,000-cycle limit. The model lies within 1% of the
measured slot and of every factor step except the least-squares factor (567
against 574 cycles). Its fixed figures are the sequencer's own counts (tap
load, pilot window, segment taps), the response builder's 539 cycles with the
first factor's start and its waits for later columns of ``D`` taken as 137
cycles into them, and the lane and writer latencies of the table of waits
above.

In a segment, the least squares takes 1,814 of 6,027 cycles, the factor work
(least-squares factor, the rest of the first factor and the factor step)
2,603, and the correlation 650. About 360 cycles of each factor step in pass 2
are stalls behind the write-back of its own results, and the response
builder's correlation runs with the lanes idle until column 0 of ``D`` is in.

Lane count
----------

Every stage-A job splits its rows, lags or chips over ``LANES - 1`` lanes, and
the factor, the autocorrelation, the Gram matrix, the right-hand side and the
matched filter of a symbol split 16 items. The number of groups is
``ceil(16 / (LANES - 1))``, which is 6 at four lanes and 4 at both five and
six lanes. Six lanes therefore give no gain, and both the testbench and the
model show them slower, because groups of five rows sweep more columns than
groups of four and the last group holds a single row.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Stage-A lanes
     - Groups of 16
     - Slot cycles, core testbench
     - Slot cycles, model
   * - 4
     - 3
     - 6
     - 83,978
     - 83,782
   * - 5
     - 4
     - 4
     - 66,112
     - 65,678
   * - 6
     - 5
     - 4
     - 68,864
     - 68,632

You can run the core testbench at another lane count with
``scripts/core_bench.sh 4`` or ``scripts/core_bench.sh 6``. It passes all 14
runs bit-exact against the model's dumps at each count of the table (commit
``aa71a5c``).

The specification expects about 75,000 cycles at four lanes and about 50,000
at six. This schedule does not scale that way. At four lanes the slot is
longer than the 78,000-cycle latency limit and than the 81,000 cycles of a
slot period, so the block would fall behind the slots. Fewer than four groups
need ``ceil(16 / (LANES - 1)) <= 3``, which holds only from six stage-A lanes
(``LANES = 7``). ``LANES`` therefore stays at 5.
