Integration notes
=================

Doline-JD is delivered as a hard block in two revisions, base and final. Both
have the same outline, pin order, macro placement and power grid, so you place
the final revision in the slot that the base revision had and connect it the
same way. Each figure names the run that measured it. Run ``r39`` laid out
both revisions at the RTL of ``4613d1a``, which carries the mends of
``3ac8bf2`` and ``4613d1a`` (bank pair release, ``P_MID``, the status path on
a partner reset), and judged both with the whole sign-off run: SIGNOFF OPEN,
with the throughput goal as the only open check. Run ``r37`` is the release
run of release 1.0, on the RTL before the mends.

Views
-----

``make views`` writes the views of the base revision into
``build/flow/views`` from the flow's final database, and ``make final-views``
writes those of the final revision into ``build/eco/layout/views``. Nothing in
these folders is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``doline_jd.gds``
     - Streamed by ``make gds`` with the kit's cells and SRAMs, copied by ``make views``
   * - Abstract
     - ``doline_jd.lef``
     - Signal pins, the ``VDD`` and ``VSS`` straps on TopMetal1, and obstructions on Metal1 to TopMetal1 over the whole outline
   * - Timing models
     - ``doline_jd_slow.lib``, ``doline_jd_fast.lib``
     - One file a corner, each written in an OpenROAD session with only that corner loaded
   * - Netlist
     - ``doline_jd.v``
     - Routed netlist with the clock trees, repair buffers and filler cells
   * - Parasitics
     - ``doline_jd_slow.spef``, ``doline_jd_fast.spef``
     - Extracted with the flow's rules, scaled 11% up and down for the two corners
   * - Constraints
     - ``doline_jd_func_slow.sdc``, ``doline_jd_func_fast.sdc``, ``doline_jd_shift_slow.sdc``, ``doline_jd_shift_fast.sdc``
     - The ``func`` and ``shift`` modes as timed at sign-off, written out with every port budget resolved to its reference register
   * - Pin order
     - ``doline_jd.pins``
     - One line a signal pin: name, edge, order along the edge, layer and the centre of the pin in microns

The timing models are written from the layout with its parasitics, with
propagated clocks and without derates, port drivers or output loads. Apply
your own on-chip variation and port environment at the top. Each model holds
the setup and hold time of every input against its clock pin and the
clock-to-output delay of every output as a function of its load. The input
checks are single values taken at a zero input slew, and ``VDD`` and ``VSS``
appear as plain input pins.

The constraint files are for flat timing of the block's netlist with its
parasitics, for example when you time the modem flat. They refer to register
pins inside the block and are not meant for the timing models.

Outline and pins
----------------

The die is 3,082.3 x 2,054.9 um (6.334 mm2) with the long side east-west, and
the core sits 10.08 um inside it. The outline was fixed at the RTL freeze from
the final revision's netlist at 54% utilization (run ``r20``). On the layouts
of run ``r39`` the placed cells fill 55.03% of the free core area in the final
revision and 47.50% in the base (the project's utilization check).

The pins were placed once for the base revision and are copied unchanged into
the final revision's database. The pin placer chose the order inside each
edge, so the pin-order file is the reference for your routing. ``make views``
writes it, and ``make pinout-compare`` fails if the two revisions' pin-order
files or the pins of their abstracts (names, directions, layers and shapes)
differ.

The table gives each edge in the order of the pin-order file, from the
pin-order files of both revisions' power-grid databases of the freeze (run
``r23``). West and east pins count from south to north, north and south pins
from west to east. Inside a group the pins are interleaved as the placer left
them, so take the exact order from the file.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Pins
     - Position along the edge (um)
     - Layer
   * - West (x = 0)
     - 1
     - ``fe_rst_n``
     - y = 1,000.02
     - Metal3
   * - West
     - 2 to 66
     - ``smp_*``, ``tap_*`` and ``tap_ready``, interleaved, 0.84 um apart
     - y = 1,000.86 to 1,054.62
     - Metal3
   * - West
     - 67
     - ``fe_clk``
     - y = 1,501.50
     - Metal3
   * - North (y = 2,054.9)
     - 1 to 24
     - ``bus_addr[7]`` to ``bus_addr[0]``, ``bus_clk``, ``bus_ack``, ``bus_rdata[10]`` and ``bus_rdata[0]`` on Metal2, with 12 other bits of ``bus_rdata`` on Metal4 at the same places, 0.96 um apart
     - x = 1,700.64 to 1,711.20
     - Metal2, Metal4
   * - North
     - 25 to 41
     - 17 bits of ``bus_rdata`` in name order
     - x = 1,712.16 to 1,727.52
     - Metal2
   * - North
     - 42 to 78
     - ``bus_req``, ``bus_rst_n``, ``bus_wdata`` in name order, ``bus_we``, ``core_rst_n``, ``bus_rdata[22]``
     - x = 1,728.48 to 1,763.04
     - Metal2
   * - North
     - 79
     - ``core_clk``
     - x = 2,287.20
     - Metal2
   * - East (x = 3,082.3)
     - 1 to 44
     - ``sym_*`` and ``sym_ready``, interleaved, 0.84 um apart
     - y = 1,009.26 to 1,045.38
     - Metal3
   * - South (y = 0)
     - 1 to 10
     - ``scan_out[0]`` to ``scan_out[7]``, ``scan_mode`` and ``scan_en``, interleaved
     - x = 1,929.12 to 1,937.76
     - Metal2
   * - South
     - 11 to 18
     - ``scan_in[0]`` to ``scan_in[7]`` in order
     - x = 1,938.72 to 1,945.44
     - Metal2

Every signal pin is a 0.2 x 0.72 um shape that touches the die edge. Each
port expects a driver no stronger than ``sg13g2_buf_4`` and a load of at most
20 fF, which is the environment in which the block is signed off.

Power
-----

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``. They
run north to south over the whole core, 4.0 um wide, in pairs 4.0 um apart and
75.6 um from one pair to the next, ``VSS`` on the west of each pair. There are
41 straps of each net, from x = 22.82 um to x = 3,058.82 um, each running
from about y = 11 um to y = 2,041.4 um (the abstracts of run ``r23``). Inside
the block the grid is the Metal1 rails of the rows, joined directly to the
TopMetal1 straps, and Metal5 straps (2.0 um, 30 um pitch) over the SRAMs only,
which cross their Metal4 supply pins. The upright pilot macro is joined from Metal4 to TopMetal1
directly. TopMetal2 is not used inside the block and belongs to the modem, so
feed the block with TopVia2 wherever your TopMetal2 grid crosses the
TopMetal1 straps. Every strap must be fed, because sign-off computes the drop
with all of them as feed points.

The static drop inside the block is held to 3% of the supply on each rail,
measured from those feed points at the block's workload power. That 3% is the
block's share. Your grid's drop from the pads to the straps adds to it, so the
modem's IR-drop budget must hold both. On the old RTL the block's own drop was
0.074% on ``VDD`` and 0.060% on ``VSS`` (report of run ``r17``, static, at
137.1 mW of typical-corner workload power). On the databases of run ``r39``
(whole sign-off runs, static, at the workload power of the top-level
testbench) the block's own drop on the worse rail is 0.067% (0.801 mV, ``VSS``)
at 121.60 mW in the base revision and 0.058% (0.691 mV, ``VDD``) at 131.65 mW
in the final revision.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Frequency
     - Domain
   * - ``core_clk``
     - north
     - 120 MHz
     - Processing, the tap port and the symbol port
   * - ``fe_clk``
     - west
     - 30.72 MHz
     - Sample ingest
   * - ``bus_clk``
     - north
     - 61.44 MHz
     - Control registers

The three clocks are asynchronous to each other and need no phase relation.
Each clock port drives one buffer at the root of the block's own tree. The
block gates ``core_clk`` near its root for each processing unit, and every
gate passes the clock while ``scan_en`` is 1.

Each domain has an active-low reset (``core_rst_n``, ``fe_rst_n``,
``bus_rst_n``) that may be asserted at any time. Each must be held low for at
least 8 cycles of ``fe_clk`` (261 ns), the slowest clock. This covers the
two-stage synchronizers of every partner domain and the longest handshake that
a reset must clear. The block times the reset inputs as asynchronous inputs
with a bound of 8.333 ns that ignores clock latency, and with no hold check.
The timing models give their recovery times against the clock pin instead, so
time them against their clocks at the top. Under a bound that ignores clock
latency the models read about 1 ns short on them (run ``r23``). After any
reset, software writes ``CTRL.ENABLE = 1`` once the upstream estimator has
drained, as the chapter Interface describes.

Port timing
-----------

The port budgets are the specification's. Each delay is the time that your
logic takes outside the block, counted from the edge of the port's clock at
its mean arrival at the block's registers, not at the clock pin. Sign-off holds
the registers on port paths near that mean. The timing models contain the
insertion delay from the clock pin to those registers, so when you time the
block by its models you clock it at its pin as usual.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, min to max (ns)
     - Output delay, min to max (ns)
   * - Samples in
     - ``smp_*``
     - ``fe_clk``
     - 0 to 14.0
     - none
   * - Taps in
     - ``tap_valid``, ``tap_re``, ``tap_im``, ``tap_index``; ``tap_ready``
     - ``core_clk``
     - 0 to 3.3
     - 0 to 3.3
   * - Symbols out
     - ``sym_ready``; ``sym_valid``, ``sym_re``, ``sym_im``, ``sym_code``, ``sym_index``
     - ``core_clk``
     - 0 to 4.2
     - 0 to 4.2
   * - Control
     - ``bus_req``, ``bus_we``, ``bus_addr``, ``bus_wdata``; ``bus_ack``, ``bus_rdata``
     - ``bus_clk``
     - 0 to 6.5
     - 0 to 6.5
   * - Scan, functional mode
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - the chain's clock (see Test); ``core_clk`` for ``scan_en`` and ``scan_mode``
     - 0 to 40% of the period
     - 0 to 40% of the period
   * - Every port, scan shift
     - all
     - each at 25 MHz
     - 0 to 16.0
     - 0 to 16.0

The insertion delay at the registers sets where the block's port timing
sits against your clock. The constraints measure each port's delay from the
register nearest the clock's mean arrival, so what a port budget loses is a
port register's distance from that mean, not the insertion delay itself. The
table gives every register of each clock on both revisions' layouts of run
``r39`` (``make clock-report`` on each record run's parasitics, ``func``
mode; ``shift`` gives the same); the port registers lie within it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Base, min / mean / max (ns)
     - Base skew (ns)
     - Final, min / mean / max (ns)
     - Final skew (ns)
   * - ``core_clk``
     - slow
     - 2.868 / 3.162 / 3.557
     - 0.689
     - 2.934 / 3.219 / 3.620
     - 0.686
   * - ``core_clk``
     - fast
     - 1.276 / 1.398 / 1.607
     - 0.331
     - 1.286 / 1.414 / 1.655
     - 0.369
   * - ``fe_clk``
     - slow
     - 0.970 / 1.259 / 1.385
     - 0.415
     - 1.143 / 1.364 / 1.550
     - 0.407
   * - ``fe_clk``
     - fast
     - 0.441 / 0.570 / 0.658
     - 0.217
     - 0.519 / 0.623 / 0.742
     - 0.222
   * - ``bus_clk``
     - slow
     - 1.045 / 1.131 / 1.251
     - 0.206
     - 1.020 / 1.102 / 1.160
     - 0.140
   * - ``bus_clk``
     - fast
     - 0.465 / 0.507 / 0.556
     - 0.091
     - 0.451 / 0.492 / 0.514
     - 0.064

The port budgets above hold unchanged for both revisions: both revisions'
sign-off runs of run ``r39`` read the same constraints and met them (``slack``
39 of 39 items in each). The budgets count from sign-off's mean clock arrival
of each clock. The table gives that figure as each record run of ``r39``
measured it (``clock_arrival`` in the run's report, the same in ``func`` and
``shift``), and the run's port skew figure (``port_skew``). It is not the
register mean of the table above (2.980 against 3.162 ns for the base's
``core_clk`` at the slow corner): the budgets count from sign-off's figure,
and this note does not break the difference down.

.. list-table::
   :header-rows: 1

   * - Clock
     - Base, slow / typical / fast (ns)
     - Final, slow / typical / fast (ns)
   * - ``core_clk``
     - 2.980 / 1.916 / 1.311
     - 3.033 / 1.942 / 1.327
   * - ``fe_clk``
     - 1.188 / 0.771 / 0.535
     - 1.287 / 0.841 / 0.586
   * - ``bus_clk``
     - 1.060 / 0.684 / 0.472
     - 1.032 / 0.665 / 0.458
   * - Port skew, all clocks
     - 0.375
     - 0.389

Test
----

Every flop is a scan flop on one of eight chains. Chains 0 to 5 are clocked by
``core_clk``, chain 6 by ``fe_clk`` and chain 7 by ``bus_clk``, so each tester
clock shifts its own chains and no chain mixes clocks. ``scan_in[n]`` and
``scan_out[n]`` are the ends of chain ``n``, on the south edge.

``scan_en`` is the shift enable and also the test enable of every clock gate.
``scan_mode`` bypasses the reset synchronizers so that the tester drives the
resets directly. Hold both at 0 in functional use. In scan shift, hold
``scan_mode`` at 1 and run all three clock ports at 25 MHz at most. ``scan_en``
is timed in shift against each of the three clocks, with the same budget as
the scan inputs in the table above. Capture is not a separate sign-off mode.

Revisions
---------

The two revisions differ only inside the core. The ports, pins, macros and
power grid are the same, and so is the behaviour at the ports apart from the
values below.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Final
   * - ``ID`` register (0x00)
     - 0x4A440001
     - 0x4A440002
   * - Virtual pilots of the tracking pass
     - Hard decisions
     - Soft pilots, per-axis conditional-mean estimates scaled by each code's noise variance from the first-pass residual
   * - Slot latency, bench ``workload``
     - 66,128 core cycles (sign-off bench, run ``r39``)
     - 66,506 core cycles (sign-off bench, run ``r39``)
   * - Idle to full-load power, standard cells with the clock tree, typical corner
     - 13.27%: 14.03 mW idle, 105.69 mW at the workload (``make own-idle-power``, run ``r39``)
     - 11.61%: 13.29 mW idle, 114.41 mW at the workload (``make final-idle-power``, run ``r39``)

Software tells the revisions apart by the ``ID`` register. The soft pilots
change the symbol values and the slot latency, not the number or order of the
symbols.

Fill and density
----------------

The rows are filled with the kit's plain filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``). The block holds no decoupling cells, because the kit's
decap cells break the Metal1 spacing rule here, and no metal, active or poly
fill. Its density was not checked at sign-off (run ``r17``). You must add the
kit's fill over the block at the chip level, on every layer whose density rule
you check there. TopMetal2 over the block is yours, and so is its fill.
Because the abstract obstructs Metal1 to TopMetal1 over the whole outline, the
fill must be generated on the merged GDS and not from the abstract.

Figures that rest on typical or abstract models
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Model basis
   * - Power, idle-to-full ratio, static IR drop, both revisions
     - Typical corner only (cells and SRAMs at 1.2 V and 25 C), on the workload of the top-level testbench
   * - SRAM power in the idle-to-full ratio, both revisions
     - Left out of the ratio; the kit's typical SRAM Liberty gives 1.96 mW (base) and 2.00 mW (final) at the workload (run ``r39``)
   * - Insertion delay and sign-off's clock arrival, both revisions
     - Cells and extracted wires at each corner; the SRAM clock pins' loads and the SRAM arcs come from the kit's SRAM Liberty models
   * - Clock-pin slew limit of 150 ps
     - Typical corner only
   * - SRAM timing at every corner
     - The kit's Liberty models of the SRAMs, not extracted from their layout
   * - DRC and LVS inside the SRAMs
     - The kit's SRAM layouts ship empty bit-cell kit cells, so the arrays are not checked inside
   * - The block's timing models
     - Abstract: single-value input checks at zero input slew, and one clock-to-output table a port

Checking the views
------------------

``make check-views`` (``make final-check-views`` for the final revision) checks
each view once the way you use it. ``scripts/handoff/check_lef.py`` reads the
abstract into the layout's technology and compares every pin's direction,
layer and boxes with the database to one database unit, the outline, and the
obstructions of every routing layer that the layout uses.
``scripts/handoff/check_liberty.tcl`` times every port twice at each corner,
once on the flat layout with its parasitics and once on the model, with the
same clocks, the specification's driver and 20 fF load, no derates and zero
port delays. It compares the setup and hold times at each input and the longest
and shortest clock-to-output delays of each output, and fails on a difference
of more than 50 ps, the specification's hold uncertainty. ``make
test-view-checks`` shows both checks and the pinout comparison failing on
broken copies of the views.

On the layout of run ``r15`` (old RTL ``88c1cc2``) the abstract matched the
database on all 210 pins and 294 pin shapes, and every layer from Metal1 to
TopMetal1 is obstructed over the whole of its extent (run ``r23``). The models
matched the flat layout within 14 ps at every port at the fast corner, and
within 50 ps at the slow corner except for the recovery time of ``fe_rst_n``,
which the slow model gives as 0.736 ns against 0.802 ns on the layout. With no
port driver and a zero input slew the two views agree within 1 ps at every
port, so the difference comes from the model's lumped input. ``fe_rst_n``
carries 102 fF, the largest load of any port, and the specification's driver
takes 66 ps longer into the routed net than into the same capacitance lumped.
Allow for this difference when you time ``fe_rst_n`` by the slow model.

On the layouts of run ``r39`` the final revision's views pass (largest model
difference 28 ps slow, 8 ps fast), and so do the base's abstract and fast
model (14 ps). The base's slow model gives the setup time of ``fe_rst_n`` as
0.418 ns against 0.480 ns on the layout, 62 ps apart. On the layouts of the
RTL before the mends (runs ``r36`` and ``r37``) it gave its recovery time as
0.926 ns against 0.989 ns, and the cause below was found there; it was not
traced again on the layout of ``r39``. The port carries
133 fF, the wire to its first buffer. With no port driver the layout reads
0.7637 ns, the model's single value. With the specification's driver the
routed net takes that driver about 24 ps longer than the lumped capacitance
does, and its 0.224 ns transition slows the first buffer by 36 ps, which a
single-value check cannot carry. Allow 0.07 ns on this arc when you time the
base by its slow model.

Taps and sample level
---------------------

The block equalizes with taps per unit code amplitude, as the chapter
Interface, section Taps in, specifies. Your channel estimator measures the
channel on the midamble, so it must divide its estimate by the amplitude of the
midamble relative to one active code before it sends the tap set. That ratio
depends on the midamble allocation, which the 3GPP specification Physical
channels and mapping of transport channels onto physical channels (TDD) sets
out in its section Midamble transmit power. A common midamble carries the total
power of the slot's codes, so for ``N`` codes of equal power the ratio is the
square root of ``N``, which is 2 for four codes and 4 for sixteen. Taps left
at the midamble's scale put four codes at half scale, and the slicer then
takes nearly every outer 16QAM level for an inner one.

Because the taps are referred to one code, their energy grows as the code
count falls if your AGC holds the total power of the slot constant. From 16
codes to 4 it grows fourfold and leaves the range that the chapter Interface
allows. Set the sample level per code instead, for example by scaling the
samples by the square root of ``N / 16`` ahead of both the estimator and the
block.

Codes of unequal power in one slot are not supported, and with fewer than 16
codes under a common midamble the block removes too much of the midamble from
the edge symbols. The chapter Detection algorithm, section Signal scale, gives
both limits.
