Final revision
==============

The final revision of Doline-JD forms soft virtual pilots instead of hard
decisions (chapter Detection algorithm, section Final revision). It is kept as
a patch on a copy of the RTL, so the base RTL and the base database stay as
they are and ``make`` rebuilds both. The ports, pins, macros and clock gates
are those of the base. Only ``ID`` reads differently (0x4A440002).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``soft_pilots.patch``
     - the change to ``rtl/``, applied with ``patch -p1`` in a folder that holds a copy of ``rtl/``
   * - ``core_tb.patch``
     - the change to the core testbench ``tb/unit/core_tb.sv`` for the final revision
   * - ``eco.mk``
     - the make targets below
   * - ``final_bench.sh``
     - the top-level and core testbench runs on the patched copy
   * - ``netlist_area.tcl``, ``outline.tcl``
     - the macro area and cell count of a netlist, and the outline that the scan-replaced cell area needs
   * - ``soft_paths.tcl``
     - the worst setup slack into the new flops of a placed database
   * - ``../signoff/doline_jd_final.toml``
     - the final revision's sign-off configuration, with the base's limits and a ``[frozen]`` table

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``final-rtl``
     - copies ``rtl/`` to ``build/eco/rtl`` and applies the patch with no fuzz, and fails if a hunk does not apply; patches a copy of the core testbench the same way
   * - ``final-bench``
     - builds the top-level testbench with ``JD_FINAL_REVISION`` on the patched copy and runs every entry of the bench's plusargs list
   * - ``final-cases-check``
     - regenerates the ``final_`` cases with their model dumps in ``build/eco`` and fails if they differ from ``tests/cases``
   * - ``final-core``
     - runs the core testbench on every slot of the ``final_`` cases against the model dumps, then two slots back to back with back-pressure
   * - ``final-synth``
     - synthesizes the patched copy through ``flow/config.mk`` into ``build/eco/synth`` and counts its cells with ``flow/scripts/cell_count.tcl``
   * - ``final-scan``
     - runs the flow's floorplan and scan stages on the final netlist into ``build/eco/flow``
   * - ``final-base-scan``
     - copies the base netlist ``build/flow/1_synth.v`` into ``build/eco/base``, counts its cells and runs the same two stages on it
   * - ``final-outline``
     - computes the outline for the target utilization from the final netlist and the base's utilization in it
   * - ``final-pdn``
     - takes the final netlist into the base's power-grid database (see below), into ``build/eco/layout``
   * - ``final-global-place``
     - places it with the base's global placement, reports its timing and the worst slack into each group of new flops (``soft_paths.tcl``)
   * - ``final-place``, ``final-cts``, ``final-global-route``, ``final-detail-route``, ``final-eco``, ``final-gds``, ``final-views``
     - the base flow's targets of the same names without the prefix, on the final revision
   * - ``final-check-views``
     - the base's checks of the abstract and the timing models on the final revision's views
   * - ``final-check-floorplan``
     - the base's floorplan and scan check on the final revision's placed database
   * - ``final-signoff``
     - the GDS and views, then ``signoff run signoff/doline_jd_final.toml``
   * - ``final-patch``
     - writes both patches from the base copies in ``build/eco/a`` and the edited copies in ``build/eco/b``

The RTL, bench and synthesis targets use two threads (``ECO_THREADS``), the
layout targets those of the flow (``FLOW_THREADS``). The patched core testbench
checks the noise words after the pass-1 substitution, the 236 pilot words after
the soft slicing pass and their copy in ``u_mfsol`` after every segment's least
squares, besides the checks of the base.

How the patch works
-------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``jd_slicer``
     - Adds the noise sum of each code during the pass-1 back substitution, by a read-modify-write of word ``SOFT_NOISE_BASE + k`` of ``u_pilots``. One squarer takes the four axes of a solution word in turn from a shift register, and its square is registered before the sum. Then runs the soft slicing pass, which reads the noise words, forms the reciprocal of each code, reads ``u_mfsol`` in address order, slices four axes a cycle in six stages and writes three pilots a word.
   * - ``jd_remod``
     - Holds the 128 soft pilots of eight symbols (8 bits per axis, enough for 3 ``P_16``). A one-hot slot line selects the 16 pilots of the symbol, each term is inverted where its sign is negative, and a carry-save tree, which also adds the count of inverted terms, leaves a sum and a carry word per axis for the last stage to add. The latency stays three cycles.
   * - ``jd_sequencer``
     - Runs the soft slicing pass as a step after the pass-1 substitution. Copies the pilot words into ``u_mfsol`` for pass 2 and loads each segment's window from there.
   * - ``jd_core``
     - Connects the new ports.
   * - ``jd_pkg``
     - Sets ``BLOCK_ID`` to 0x4A440002 and adds the location of the pass-2 pilot copy.

The least-squares job is unchanged, because the soft pilot chips are 12-bit
operands like the hard ones. Every macro output that the new logic uses is
registered before any arithmetic, because the macros' clock-to-output time is
about 6.4 ns at the slow corner.

The soft slicer relies on three facts of the schedule and the tables, each
checked in the RTL:

* Solution words of the back substitution come at least four cycles apart, so
  the squarer is free again for the next word. An assertion fires otherwise.
* The outer product ``(|alpha| - 8 P_16) R`` is the inner product less
  ``8 P_16 R``, so it takes a subtraction instead of a second multiplier.
* Every table segment with a slope is narrower than 256, so the distance into
  a segment is kept in eight bits. The last segment can be wider but has no
  slope. Elaboration stops if the package constants break this.

The inner table's base and slope are selected in the stage that finds the
segment, so the table stage starts its multiplication from a flop. The noise
total is still ready in the cycle in which the stored sum is added, so the
registered square adds no cycle to the noise write.

Field 1 of a pilot word is written in the cycle in which the word completes,
and field 2 in the next cycle from the word register, so the slicer holds no
separate output copy.

Pilot storage in pass 2
~~~~~~~~~~~~~~~~~~~~~~~

The 236 pilot words fill ``u_pilots`` up to word 235, but pass 2 keeps its
correlation blocks (words 48 to 255) and its least-squares matrix (words 48 to
183) there as well. The sequencer therefore copies the pilot words into the
part of ``u_mfsol`` that pass 2 leaves free. The copy starts as the soft
slicing pass ends and runs beside the first segment's least squares, before
that job writes its matrix. An assertion in the sequencer fires if any write
to ``u_pilots`` meets the copy, and it holds in every run of both testbenches.

.. list-table::
   :header-rows: 1

   * - Pilot word
     - Location in ``u_mfsol`` during pass 2
   * - 0 to 159
     - 96 to 255
   * - 160 to 235
     - 352 to 427

The first segment's window is taken from the pass's own writes. The window of
every later segment is read from ``u_mfsol`` while the segment before it runs
its matched filter, after its edge terms have left the remodulator. These
reads take the port only when no other user wants it, so they stall neither
stage.

Layout in the base's floorplan
------------------------------

Both revisions share one outline, pinout, macro placement and power grid, so
the final revision is not floorplanned again. Its layout starts from the
base's power-grid database ``build/flow/4_pdn.odb`` (``ECO_START``), which
make brings up to date first, and ``make final-pdn`` builds three stages in
``build/eco/layout`` in place of the base's first four.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - ``2_floorplan``
     - ``flow/scripts/frozen_floorplan.tcl``
     - reads the final netlist and cleans it up as the base floorplan does (``flow/scripts/netlist_setup.tcl``), then copies the die and core, the rows with their cuts, the routing tracks, the macro placement and the signal pins from the start database. It stops if a macro or a port is missing on either side.
   * - ``3_scan``
     - ``flow/scripts/scan.tcl``
     - the base's scan replacement, unchanged
   * - ``4_pdn``
     - ``flow/scripts/frozen_grid.tcl``
     - copies the supply nets, their TopMetal1 pins, every rail, strap and via, and the supply connection rules from the start database, connects every supply pin and runs ``check_power_grid`` on both nets

The grid is copied after the scan stage, because ``scan_replace`` fails on IHP
once a grid exists. From global placement on, the base flow's own make rules
and scripts run on the final revision: ``eco.mk`` calls ``flow/flow.mk`` with
``FLOW_ENTRY=frozen`` and ``FLOW_BUILD=build/eco/layout``. The stamps of the
three stages list the start database and the final netlist, so a change of
either redoes the layout from its floorplan stage.

The sign-off configuration ``signoff/doline_jd_final.toml`` includes the
locked limits and judges ``build/eco/layout``. Its design file is
``build/eco/design.json``, which ``make final-rtl`` writes with the patched
RTL and the bench define ``JD_FINAL_REVISION``. Its ``[frozen]`` table starts
from ``build/flow/4_pdn.odb`` and holds the ports, pin shapes, pin order and
outline, the placement of the nine macros, and every TopMetal1 strap and
TopVia1 via. The start database holds the base netlist's standard cells
unplaced, and the final netlist replaces them, so the ``placement`` item
excepts every standard-cell name (those from synthesis, the tie repair and the
clock-gate and SRAM wrappers). No excepted pattern matches a macro
(``u_*.u_macro``). Metal1 to Metal5 carry signal wires as well as rails and
straps, so the Metal5 straps and their vias are compared by the project's own
``make own-grid-compare`` (``scripts/own/grid_compare.tcl``), which ``make
signoff`` runs after the final sign-off. ``make final-check-floorplan`` holds
the macros to the same rules as the base.

Results
-------

All figures are from the runs of this section on the patch as committed
(run ``r22_soft_slicer_timing``), with the freeze's base RTL of commit
``3407c95``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make final-cases-check``
     - the five ``final_`` cases match the model
   * - ``make final-core``
     - 14 of 14 runs pass, 0 errors (19,585 checks on a ``final_full16`` slot)
   * - ``make final-bench``
     - 12 of 12 runs pass

The extra logic is measured as for the outline, on the scan-replaced cell
area of both netlists: the base netlist of run ``r20`` (``build/flow/1_synth.v``),
then ``make final-synth``, ``make final-base-scan``, ``make final-scan`` and
``make final-outline``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Final over base
   * - Logic cells after synthesis
     - 122,525
     - 142,549
     - 16.3%
   * - Flops
     - 21,484
     - 24,320
     - 13.2%
   * - Cell area after synthesis (um2)
     - 1,987,562
     - 2,280,029
     - 14.7%
   * - Scan-replaced cell area (um2)
     - 2,461,466
     - 2,815,134
     - 14.4%

The final netlist of run ``r20``, before the soft slicer's noise squarer and
table were pipelined, gave 14.1% (2,808,036 um2). Before the redesign of run
``r19`` the patch gave 12.8% (3,023,879 against 2,681,277 um2), and an earlier
state 16.7%. The units that the patch changes were compared with ``make
module-table FLOW_THREADS=2`` on copies of ``rtl/`` and of ``build/eco/rtl``
(``FLOW_VARIANT=final``) before that redesign, and the table below has not
been made again since. It keeps the hierarchy, so its totals differ a little
from the flat netlists.

.. list-table::
   :header-rows: 1

   * - Unit
     - Base logic cells
     - Final logic cells
     - Base area (um2)
     - Final area (um2)
   * - Slicer
     - 712
     - 11,831
     - 11,945
     - 149,865
   * - Remodulator
     - 3,208
     - 13,299
     - 54,188
     - 200,753
   * - Pass sequencer and jobs
     - 10,570
     - 11,645
     - 115,751
     - 135,515
   * - Total
     - 153,280
     - 176,126
     - 2,292,408
     - 2,601,352

The workload run gives the latency figures below (the base's from the bench at
``3407c95``). The soft slicing pass adds
378 cycles to the slot, and the window loads add none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Limit
   * - ``slot_latency`` (last chip in to last symbol out)
     - 66,128
     - 66,506
     - 78,000
   * - ``slot_cycles``
     - 66,128
     - 66,506
     -

Outline
~~~~~~~

The outline was sized on the final netlist of the earlier state of the patch,
and the figures of this section are from that netlist. The outline is fixed, so
they have not been computed again.

The outline is sized on the final netlist with scan flops. Its cell area is
the one that the flow's own scan stage reports after it removes the synthesis
buffers, gives every tied pin a tie cell and replaces every flop by its scan
twin (``make final-scan``, which runs ``flow/scripts/floorplan.tcl`` and
``flow/scripts/scan.tcl`` into ``build/eco/flow``). The base figure is the
same two stages run on a copy of ``build/flow/1_synth.v`` (``make
final-base-scan``). That netlist predates the last pipelining of the lanes,
the result writer and the sequencer, which the final netlist includes, so the
two differ by that change as well. The macro area is the sum
of the nine macros' LEF footprints. The core is 3:2 at 54% by the plan's
definition, cell area over core area less macro area, and the die adds the
core margin of ``flow/settings.tcl`` (10.08 um) on every side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Final cell area with scan flops
     - 3,166,378 um2
   * - Base cell area with scan flops
     - 2,714,099 um2
   * - Macro area
     - 1,054,812 um2
   * - Core
     - 3,221.4 x 2,147.6 um (6,918,475 um2)
   * - Die
     - 3,241.6 x 2,167.8 um (7.027 mm2)
   * - Base utilization in that core
     - 46.3%
   * - Final and base utilization in the current settings' die of 3,144.0 x 2,096.0 um
     - 58.3% and 50.0%

The die is then 3:2 only to within 0.2%. With the die itself at 3:2 and the
same core area, it is 3,246.6 x 2,164.4 um. The commands are these.

.. code-block:: sh

   make final-synth
   make final-scan
   make final-base-scan
   make final-outline

``make final-outline`` ends with the lines of ``flow/settings.tcl``
(``die_width``, ``die_height`` and ``final_cell_area``) for the outline that
it computed. Every stage and check takes the die from there.

The area difference of ``sg13g2_sdfrbpq_1`` over ``sg13g2_dfrbpq_1`` (14.515
um2 for each of 25,408 flops) gives 2,976,389 um2 before the tie cells are
repaired. ``netlist_area.tcl`` prints it as a cross-check.

Placement in the base's floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final-global-place FLOW_THREADS=4`` was run at the RTL freeze
``3407c95`` on the base's power-grid database of run ``r20`` (die 3,082.3 x
2,054.9 um), with the final netlist of ``make final-synth`` (142,549 logic
cells, 24,320 flops, 2,815,134 um2 scan-replaced, 54.4%), in run
``r22_soft_slicer_timing``. Global placement gave setup WNS -0.273 ns and TNS
-9.0 ns at the slow corner, and hold WNS -0.277 ns at the fast corner before
the clock tree, on parasitics estimated from the placement. The worst slack
into the new logic::

    soft_paths: u_core.u_slicer.*                 1137 flops, worst setup slack 0.628 ns
    soft_paths: u_core.u_remod.*                  2208 flops, worst setup slack -0.273 ns
    soft_paths: u_core.u_sequencer.pilot_copy*     118 flops, worst setup slack 1.625 ns
    soft_paths: u_core.u_sequencer.window*         113 flops, worst setup slack 2.868 ns

Before the soft slicer's noise squarer was pipelined (run ``r20``), the
slicer held the worst path of the design at -1.088 ns (TNS -49.8 ns). The
remodulator's worst path now starts at its one-hot slot line, whose flops
reach the pilot select through an inverter and three buffers, 2.97 ns of the
path. The minimum feasible density is 0.6000 (GPL-1004), equal to
``place_density``.
The table below is from the earlier outline and the earlier state of the
patch, before its slicer and remodulator were made smaller, with the old
RTL of commit ``702fea7`` (172,113 logic cells, 25,408 flops).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Scan-replaced cell area, utilization by the plan's definition
     - 3,166,378 um2, 54.1%
   * - Cells placed by global placement
     - 198,293
   * - Cell area after timing-driven resizing, free area
     - 3,600,302 um2 (+5.54%), 5,729,340 um2
   * - Overflow, HPWL at the last iteration (495)
     - 0.0997, 8.107 m
   * - Whole design, setup WNS and TNS
     - -0.238 ns, -5.8 ns
   * - Worst setup slack into the soft slicer (1,497 flops)
     - 0.204 ns
   * - Worst setup slack into the remodulator (2,562 flops)
     - 0.383 ns
   * - Worst setup slack into the pilot copy (118 flops)
     - 1.766 ns
   * - Worst setup slack into the window loads (113 flops)
     - 1.538 ns
   * - Hold WNS at the fast corner, before the clock tree
     - -0.274 ns

``make final-place`` then stitches the chains, repairs and legalizes with the
base's scripts. After detailed placement the setup WNS is -0.151 ns (TNS
-1.0 ns) at the slow corner and the hold WNS -0.250 ns at the fast corner,
before the clock tree. ``make final-check-floorplan`` passes 59 of 59 items on
that database, with the final netlist at 54.1% and eight chains (six of 4,129
or 4,130 flops on ``core_clk``, 253 on ``fe_clk``, 380 on ``bus_clk``).

The base's clock tree and global route also ran on it. After ``make
final-cts`` the slow corner has a setup WNS of +0.001 ns and a hold WNS of
+0.061 ns, the fast corner a hold WNS of +0.030 ns, with 24,775 registers on
``core_clk`` at a skew of 0.534 ns. Global route (``flow/scripts/global_route.tcl``
run by hand on that database) ends with no overflow and 14.56 m of wire, but
at a slow-corner setup WNS of -0.532 ns (TNS -3.9 ns), fast-corner hold WNS
+0.006 ns. Its worst path is the crossing from ``u_core_port.status_done[1]``
to ``u_regs.slots_done[15]`` under its 8.333 ns bound, which repair stretched
with a chain of 30 ``rebuffer`` cells. The worst ``core_clk`` paths end in the
lanes at -0.16 ns.

``signoff run signoff/doline_jd_final.toml --only frozen`` on the power-grid
and the globally placed databases of an earlier state passed all six items
(ports, pins, pin order, outline, TopMetal1, TopVia1), with 95,110 base cells
removed and 147,470 added after global placement. With ``placement`` kept and
the standard-cell names excepted, the same check on the globally placed
database of run ``r20`` passes eight of eight items, 144,834 changes
excepted, and on a copy with ``u_core.u_taps.u_macro`` moved 10 um east its
``placement`` item fails on that macro alone.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make final-rtl``
     - ``rtl/`` after the response builder, lanes and remodulator were pipelined, before the patch was rebased
     - hunks of ``jd_core.sv``, ``jd_mac_array.sv`` and ``jd_remod.sv`` fail, make stops
   * - ``make final-outline``
     - no scan stage of the base yet
     - stops with ``no base scan stage``
   * - ``final_bench.sh``
     - an earlier state of the patch, in which the last pilot word of the pass overwrote the one before it
     - ``workload`` fails with 20 symbol errors from symbol 608
   * - ``scripts/core_bench.sh`` with ``CORE_REVISION=final``
     - the same state
     - 7 of 10 runs fail, with pilot word 234 wrong
   * - ``flow/scripts/frozen_floorplan.tcl``
     - a copy of the base's power-grid database with the port ``smp_valid`` renamed
     - stops with ``port smp_valid_renamed is not in the netlist``
   * - ``netlist_area.tcl``
     - a copy of the final netlist with one flop changed to ``sg13g2_dfrbp_1``
     - ``netlist_area.tcl`` stops, since that flop has no scan twin in the computation
   * - ``scripts/core_bench.sh`` with ``CORE_REVISION=final``
     - a state of the soft slicer whose squarer expected five cycles between solution words
     - the slicer's assertion fires in all 10 runs, first where two words of ``final_full16`` slot 0 come four cycles apart
   * - the table check of ``jd_slicer``
     - a copy of ``jd_pkg.sv`` with ``SOFT_QPSK_X7`` set to 616, elaborated with ``verilator --lint-only``
     - elaboration stops with ``table segments need more than eight bits of distance``

Open items
----------

* The final revision has 14.4% more scan-replaced cell area than the base
  (section Results), against the 8% that the requirements expect. The
  remodulator's window of 128 pilots (2,048 flops with their write enables)
  and the soft slicer's four axes a cycle take most of it. The window's flops
  alone (2,048 of 48.99 um2) are 5.0% of the base cell area after synthesis.
  Reaching 8% would need the pilots kept in the macros and read as the
  least-squares job and the matched filter use them, and the soft pilots
  sliced during pass 2 at the rate of the segments. Both change the
  sequencer's schedule and the jobs, beyond the hunks of this patch.
* Its idle power has not been measured. The new flops are all behind the
  slicer and sequencer clock gates.
* At global placement the remodulator holds the worst path of the final
  revision (-0.273 ns), from its one-hot slot line through about 3 ns of
  buffers into the pilot select. Copies of the line, one for each axis, are
  the likely fix and have not been tried.
* After global route in the base's floorplan (earlier patch state), a
  crossing into ``u_regs.slots_done`` missed its bound by 0.532 ns through a
  chain of 30 repair buffers. Detailed route, the ECO stages and whole
  sign-off of the final revision have not been run.
* Global placement gave the final revision a minimum feasible density of
  0.6000 (GPL-1004), equal to ``place_density``, at 54% utilization. Any
  growth of the final netlist in the same outline needs a higher placement
  density.
* The ``[frozen]`` table holds no Metal1 rails, so these rest on
  ``frozen_grid.tcl``. The Metal5 and TopMetal1 grid is compared by ``make
  own-grid-compare``.
* The patch and the base must be rebased together whenever ``rtl/`` changes.
  ``make final-rtl`` fails on the first hunk that no longer applies.

Layout in the base's floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``r29_final_layout`` took this placement through the base's stages to a
detailed route with no router violation: clock trees at -0.178 ns, global
route -1.138 ns, and -1.955 ns on extracted parasitics, worst into the lanes'
pivot registers. Its ECO stages did not end in that session, so the final
revision has no GDS, views or sign-off run yet.
