Interface
=========

Doline-JD has four functional interfaces, three clocks with their resets, and
the scan test ports. This chapter gives everything that is visible at the ports
and in the control registers, fully enough to verify the block from them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 120 MHz. Taps in, symbols out and all processing.
   * - ``fe_clk``
     - in
     - Front-end clock, 30.72 MHz. Samples in.
   * - ``bus_clk``
     - in
     - Modem bus clock, 61.44 MHz. Control registers.
   * - ``core_rst_n``, ``fe_rst_n``, ``bus_rst_n``
     - in
     - Active-low resets, one per clock domain, asynchronous assertion.

The three clocks are mutually asynchronous. Each reset port asserts the reset
of its own domain at once. It also asserts, through a synchronizer, the reset
of the crossing ends and the slot pairing state in the two other domains, as
the table shows. A domain's logic leaves reset two edges of its own clock after
the last of the resets that reach it has been released.

.. list-table::
   :header-rows: 1

   * - Reset asserted
     - core_clk domain
     - fe_clk domain
     - bus_clk domain
   * - ``core_rst_n``
     - all state but the status path
     - all state but the status path
     - commit state, ``CTRL.ENABLE`` cleared, ``STATUS.RESET_SEEN`` set
   * - ``fe_rst_n``
     - all state but the status path
     - all state but the status path
     - commit state, ``CTRL.ENABLE`` cleared, ``STATUS.RESET_SEEN`` set
   * - ``bus_rst_n``
     - all state
     - all state
     - all state

The commit state of the bus domain is ``DESC_PENDING``, the committed
descriptor copy, ``CTRL.ENABLE``, ``BUSY`` and ``ENABLED``. The descriptor
registers, the counters and the sticky status bits are kept. From two
``bus_clk`` cycles after a core or front-end reset is asserted until two cycles
after it is released, ``bus_ack`` stays low, so a request waits. A request
sampled in the first two cycles of such a reset completes, but a write of
``CTRL`` or ``COMMIT`` then has no effect. When ``bus_rst_n`` is released while
a core or front-end reset is still asserted, a request sampled in the first two
``bus_clk`` cycles after the bus domain leaves reset completes as in the first
two cycles of such a reset.

The state of the core and front-end domains is pairing state, because the slot
in flight, its banks, its taps and its descriptor belong together, so any reset
clears both domains. The exception is the status path: the ingest's slot-event
registers after the chip write, the core's end of that crossing, and the core's
status accumulators that feed the counters and sticky bits. Only ``bus_rst_n``
clears it. The bus domain keeps the descriptor and counter registers on a core
or front-end reset, and every event that happened before such a reset is
asserted is counted and sets its sticky bit, with these exceptions near the
assertion. A slot done or an unassigned slot in the ``core_clk`` cycle of the
assertion or the cycle before it may be lost, and so may a tap error whose
transfer is in one of the two ``core_clk`` cycles before the assertion. A drop
whose slot mark or last chip is sampled in the ``fe_clk`` cycle before the
assertion may be lost with its count, while its ``OVERRUN`` or ``FRAME_ERROR``
is still set, or the reverse. No reset adds a count or sets a bit. A slot
that a reset meets before it is processed to the end (``SLOTS_DONE`` in
section Registers) is aborted: it is neither done, dropped nor unassigned. A
complete slot whose event reaches the core while the core is in reset is
discarded with no count, like every other slot in flight.

Each reset must be held low for at least 8 cycles of ``fe_clk`` (261 ns), the
slowest clock. This covers the two-stage synchronizers of every partner domain
and the longest handshake that a reset must clear. While a domain is in reset,
its ports refuse every transfer: ``tap_ready`` and ``sym_valid`` are low,
``bus_ack`` is low and samples are dropped.

After any reset ``CTRL.ENABLE`` is 0. While it is 0 the block discards samples,
tap sets and committed descriptors, and starts no slot, so that the upstream
estimator and software can drain. Tap transfers are then discarded without
setting ``TAP_ERROR``. Software restarts the block by writing
``CTRL.ENABLE = 1``. The ingest then waits for the next ``smp_slot_mark``, and
the next tap transfer must carry tap index 0.

Samples in
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``smp_valid``
     - 1
     - A chip is present in this ``fe_clk`` cycle.
   * - ``smp_i``, ``smp_q``
     - 12, 12
     - Chip, two's complement.
   * - ``smp_slot_mark``
     - 1
     - With ``smp_valid``, this chip is chip 0 of a slot.
   * - ``smp_field_mark``
     - 1
     - With ``smp_valid``, this chip is chip 0 or chip 496 (the first chip of a data field).

There is no backpressure. ``smp_valid`` may be high in any cycle, so a slot can
arrive faster than real time. A slot is 864 chips. The ingest writes it into a
free bank pair of the burst buffer (even chips in one macro, odd chips in the
other). When chip 863 has been written it sends a slot event to the core.

The ingest drops a slot in these cases, and then sends a dropped-slot event:

* no bank pair is free at its slot mark (overrun),
* ``smp_field_mark`` is high on a chip other than 0 or 496, or low on chip 496,
* a new slot mark arrives before chip 863 (the partial slot is dropped and the new slot starts).

A field mark that is low on chip 0 is not an error, because the slot mark
already frames the slot. The event of a slot dropped for overrun or a field
mark error is sent at its chip 863. The event of a slot cut short by a new slot
mark is sent at that mark. Events are at least two ``fe_clk`` cycles apart, so
slot marks on four or more consecutive chips merge their dropped events and
count fewer drops, and count at least half of them. The core sees a slot or
drop event at most 0.5 us after the chip that sends it.

Chips before the first slot mark after reset or restart are ignored. When
``CTRL.ENABLE`` falls in the middle of a slot, the partial slot is discarded
with no event and no count.

Taps in
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``tap_valid``
     - 1
     - A tap is offered.
   * - ``tap_ready``
     - 1
     - The block accepts it. A transfer happens in a ``core_clk`` cycle with both high.
   * - ``tap_re``, ``tap_im``
     - 16, 16
     - Tap value, two's complement, 1.0 = 16384.
   * - ``tap_index``
     - 4
     - Tap number, 0 to 15.

A tap set is 16 transfers with indices 0 to 15 in order. One tap set is sent for
each assigned slot, in slot order, and none for an unassigned slot. A transfer
whose index is not the expected one sets ``STATUS.TAP_ERROR``. If its index is 0
it starts a new set, else it is discarded and the block waits for index 0.
``tap_ready`` is low while the tap register holds a complete set that the core
has not yet taken, and during reset.

A tap is the channel per unit code amplitude, not per unit midamble amplitude.
A tap of 1.0 passes a chip of an active code, sent at the reference amplitude
of the chapter Detection algorithm (section Signal scale), into ``smp_i`` and
``smp_q`` at unchanged size, so through one tap of 1.0 a QPSK chip arrives at
89 LSB per axis (``P_QPSK``). Every active code of the slot must arrive at this
one amplitude. The energy of a tap set, the sum of the squared magnitudes of
its 16 taps with 1.0 = 16384, must lie between 0.25 and 1, and 0.5 is nominal.
At an energy of 2 the diagonal correlation values saturate at 32,767, and with
16 codes the slicer fails. At 0.25 the rounding already costs about 0.3 dB of
pass-1 SINR against the nominal energy.

The block does not check the energy and flags nothing. A tap set outside the
range is processed like any other. Every sum stays exact for any 16-bit tap
values (chapter Detection algorithm, section Sum widths), and a correlation
value that does not fit 16 bits after its rounding is saturated in ``D`` or
``B``.

Symbols out
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``sym_valid``
     - 1
     - A symbol is offered.
   * - ``sym_ready``
     - 1
     - The demapper accepts it. A transfer happens in a ``core_clk`` cycle with both high.
   * - ``sym_re``, ``sym_im``
     - 16, 16
     - Soft symbol, two's complement, 1.0 = 8192.
   * - ``sym_code``
     - 4
     - Code number.
   * - ``sym_index``
     - 6
     - Symbol number, 0 to 21 in field 1 and 22 to 43 in field 2.

``sym_valid`` stays high and the other outputs stay stable until the transfer.
Only pass-2 symbols of active codes are sent, 44 per active code and slot. The
order is fixed: segments of field 1 in order, then those of field 2; inside a
segment, symbol by symbol, and codes in ascending order. A demapper that uses
the tags does not depend on the order. ``sym_ready`` may be low for any time. It
holds the core only between segments, never inside a substitution, and the
next slot starts only when the output of the previous slot has drained.

Control bus
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``bus_req``
     - 1
     - A request is presented.
   * - ``bus_we``
     - 1
     - With ``bus_req``, 1 for a write.
   * - ``bus_addr``
     - 8
     - With ``bus_req``, register address.
   * - ``bus_wdata``
     - 32
     - With ``bus_req`` and ``bus_we``, write data.
   * - ``bus_ack``
     - 1
     - The request is done. High for exactly one ``bus_clk`` cycle.
   * - ``bus_rdata``
     - 32
     - Read data, valid while ``bus_ack`` is high, zero otherwise.

The master raises ``bus_req`` with ``bus_we``, ``bus_addr`` and ``bus_wdata``
and holds them until it sees ``bus_ack``. The block samples a request at a
rising edge of ``bus_clk`` and raises ``bus_ack`` in the next cycle. A write
takes effect at the edge that ends the ``bus_ack`` cycle. A read returns the
register value at the edge where the request was sampled. If ``bus_req`` is
still high in the cycle after ``bus_ack``, that is a new request. So a master
that holds ``bus_req`` high completes one request every two cycles. A read of
an unlisted address returns 0, and a write to it is ignored. Reserved bits read
0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x4A440001 for the base revision, 0x4A440002 for the final revision
   * - 0x01
     - ``CTRL``
     - read, write
     - bit 0 ``ENABLE``
   * - 0x02
     - ``STATUS``
     - read, write 1 to clear bits 8 to 12
     - bit 0 ``DESC_PENDING``, bit 1 ``BUSY``, bit 2 ``ENABLED``, bit 8 ``OVERRUN``, bit 9 ``TAP_ERROR``, bit 10 ``FRAME_ERROR``, bit 11 ``RESET_SEEN``, bit 12 ``COMMIT_REJECTED``
   * - 0x04
     - ``DESC_CODES``
     - read, write
     - bits 15:0 active code mask, bits 31:16 16QAM mask
   * - 0x05
     - ``DESC_SCRAMBLE``
     - read, write
     - bits 15:0 scrambling code, bit ``q`` for chip ``q``
   * - 0x06
     - ``DESC_NOISE``
     - read, write
     - bits 15:0 noise variance, at the scale of the correlation blocks, at least 164 times the tap energy (82 at the nominal 0.5); smaller values let some slots saturate (chapter Detection algorithm, section Signal scale)
   * - 0x07
     - ``DESC_MIDAMBLE``
     - read, write
     - bits 14:0 midamble chips 0 to 14, bits 30:16 midamble chips 129 to 143
   * - 0x08
     - ``COMMIT``
     - write, reads 0
     - any value commits registers 0x04 to 0x07 as the next slot's descriptor
   * - 0x10
     - ``SLOTS_DONE``
     - read
     - slots processed to the end, including those with no active code, modulo 2^32;
       a slot is processed to the end at most 13 core cycles after its last
       symbol has left (4 + max(0, 9 - c) cycles, c its highest active code)
   * - 0x11
     - ``SLOTS_DROPPED``
     - read
     - slots dropped by the ingest (overrun or framing)
   * - 0x12
     - ``SLOTS_UNASSIGNED``
     - read
     - complete slots discarded because no descriptor was committed

All registers reset to 0 except ``ID``. ``DESC_PENDING`` is 1 from a commit
until the core has taken the descriptor. ``BUSY`` is 1 from an assigned slot's
event until its last symbol has left or it is discarded. ``ENABLED`` follows
``CTRL.ENABLE`` once the core and the ingest have seen it. The sticky bits are
set as follows.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set by
   * - ``OVERRUN``
     - a slot dropped because no bank pair was free at its mark
   * - ``TAP_ERROR``
     - a tap transfer whose index is not the expected one, while ``CTRL.ENABLE`` is 1
   * - ``FRAME_ERROR``
     - a slot dropped for a field mark error or cut short by a new slot mark
   * - ``RESET_SEEN``
     - a core or front-end reset asserted while the bus domain is out of its own reset
   * - ``COMMIT_REJECTED``
     - a ``COMMIT`` while ``DESC_PENDING`` is 1

A slot with both drop causes sets both ``OVERRUN`` and ``FRAME_ERROR``. After
a power-up ``RESET_SEEN`` reads 1 unless ``bus_rst_n`` is released last.

A counter or sticky bit shows its event, and ``BUSY`` and ``ENABLED`` the core's
state, at most 1 us later. The core sees a commit or a write of
``CTRL.ENABLE`` at most 0.25 us after its acknowledge, and the ingest sees
``CTRL.ENABLE`` at most 0.25 us after the acknowledge.

Descriptors
-----------

A committed descriptor belongs to the next slot whose slot event the core sees.
It must be committed before that slot's last chip, and at least 1 us before it
to allow for the crossing. A commit written more than 0.5 us after a slot's
last chip belongs to a later slot. A descriptor with no active code is
processed like any other: its tap set is expected, it takes no longer than a
16-code slot and sends no symbol. The core takes it at the slot event, so a commit for
the following slot never changes the slot in flight. A slot whose event finds
no committed descriptor is unassigned: its bank pair is freed, it is counted in
``SLOTS_UNASSIGNED``, and no tap set is expected for it. The descriptor of a
dropped slot, if committed, is taken and discarded, and so is that slot's own
tap set. Tap sets are matched to slot events in slot order, so the set that is
discarded is the one that follows the sets of all earlier assigned slots, even
if a later slot's set is already held. A bank pair is free again at most
0.25 us after the last symbol of its slot.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``COMMIT`` while ``DESC_PENDING`` is 1
     - Ignored. ``COMMIT_REJECTED`` is set. The pending descriptor is unchanged.
   * - Write to 0x04 to 0x07 while ``DESC_PENDING`` is 1
     - Takes effect in the register. The pending descriptor is a separate copy and is unchanged.
   * - Write 1 to clear a status bit in the cycle the block sets it
     - The bit stays set. Setting wins.
   * - Read of a counter in the cycle it increments
     - Returns the old or the new value, never a mixture of both.
   * - Core takes the descriptor in the cycle of a ``COMMIT``
     - Cannot happen. A ``COMMIT`` is accepted only when nothing is pending.
   * - Write of ``CTRL.ENABLE = 0`` while a slot is processed
     - The slot in flight is finished and its symbols are sent. Later slots, taps and descriptors are discarded.
   * - Write of ``CTRL.ENABLE = 0`` while slots wait for their taps or for the slot ahead
     - Every slot that has not started is discarded with no symbol and no count, and its bank pair is freed. A pending descriptor and a held or partly received tap set are discarded, and the tap sets owed to the discarded slots are no longer expected. ``BUSY`` reads 0 once the slot in flight, if any, has left. After the restart, tap sets are matched to slot events from the first event after the restart.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable. Also the test enable of every clock gate.
   * - ``scan_mode``
     - 1
     - Test mode. Bypasses the reset synchronizers so that the tester controls the resets.
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - Chains 0 to 5 on ``core_clk``, chain 6 on ``fe_clk``, chain 7 on ``bus_clk``.

In functional use ``scan_en`` and ``scan_mode`` are 0. The chains are
stitched after synthesis. The RTL ties ``scan_out`` low.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Bound
   * - Substitution recurrence, from a solved unknown to the update of the next unknown
     - at most 5 core cycles
   * - Slot latency, from the last chip in to the last symbol out, with ``sym_ready`` high
     - at most 78,000 core cycles
   * - Slot processing, from the start of a slot to its last symbol out, 16 codes
     - at most 63,000 core cycles

A slot with fewer active codes takes no longer.

The substitution recurrence is checked by an assertion in the RTL in every
simulation.
