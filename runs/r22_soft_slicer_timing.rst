Soft slicer timing in the final revision
========================================

Run ``r20`` placed the final revision in the base's frozen floorplan and
found its worst path in the soft slicer, 1.088 ns short at global placement.
This run reads that path, pipelines it in ``eco/soft_pilots.patch``, and
places the new final netlist in the same floorplan. The base RTL of commit
``3407c95`` and the base's power-grid database of run ``r20`` are unchanged.

Cause
-----

A timing report of each register group of ``u_core.u_slicer`` on the
globally placed database of run ``r20`` showed two groups short and one near
the limit:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Flops
     - Worst slack (ns)
     - Worst startpoint
   * - ``noise_term``
     - 25
     - -1.088
     - ``square_axis[0]``
   * - ``noise_partial``
     - 25
     - -0.992
     - ``square_axis[0]``
   * - ``inner_value``
     - 32
     - 0.448
     - ``quadrature_amplitude[3]``

Every other group had more than 0.7 ns. The two failing groups are the noise
sum of the pass-1 back substitution. In one cycle, ``square_axis`` selected
one of the four axis errors, the 12-bit value was squared, and the square was
added to the partial sum and, for the last axis, to the total::

    0.343  ^ u_core.u_slicer.square_axis[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    ...
    8.837  ^ u_core.u_slicer.noise_term[24]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
    -1.088   slack (VIOLATED)

The ``inner_value`` path spent 2.1 ns selecting the inner table's slope by
modulation and segment before its multiplication began.

Fix
---

The four axis errors now shift down one place per squared axis, so the
squarer always takes axis 0 and no select precedes it. The square is
registered before the sum. The total of a word used to be ready one cycle
before the stored noise word was added to it, so the extra stage takes that
cycle and the noise write keeps its own. The inner table's base and slope are selected in stage 4, beside the
segment search, and stage 5 multiplies from flops. The arithmetic is the same
in every stage, so the testbenches compare it bit for bit as before.

Checks
------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make final-bench ECO_THREADS=4``
     - 12 of 12 runs pass; ``slot_latency`` 66,506 cycles (limit 78,000, 14.7% under)
     - 1 min 34 s
   * - ``make final-core ECO_THREADS=4``
     - ``final_`` cases match the model; 14 of 14 runs pass with 0 errors
     - 1 min 52 s
   * - ``make final-synth ECO_THREADS=4``
     - 142,549 logic cells, 24,320 flops
     - 3 min 52 s
   * - ``make final-global-place ECO_START=../../var/cache/doline-jd/build/flow/4_pdn.odb FLOW_THREADS=4``
     - floorplan, scan and grid copied from the base, then global placement
     - 28 min, on a machine with a load of about 16

``ECO_START`` is given relative to the worktree, because ``eco/eco.mk`` puts
``$(CURDIR)/`` in front of it for the frozen stages, so an absolute path
fails there.

Timing at global placement
--------------------------

::

    report: 5_1_global_place setup WNS -0.273 ns TNS -9.0 ns at the slow corner
    report: 5_1_global_place hold WNS -0.277 ns at the fast corner, before the clock tree
    soft_paths: u_core.u_slicer.*                 1137 flops, worst setup slack 0.628 ns
    soft_paths: u_core.u_remod.*                  2208 flops, worst setup slack -0.273 ns
    soft_paths: u_core.u_sequencer.pilot_copy*     118 flops, worst setup slack 1.625 ns
    soft_paths: u_core.u_sequencer.window*         113 flops, worst setup slack 2.868 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r20``
     - This run
   * - Setup WNS, whole design (ns)
     - -1.088
     - -0.273
   * - Setup TNS (ns)
     - -49.8
     - -9.0
   * - Hold WNS, fast corner, ideal clocks (ns)
     - -0.280
     - -0.277
   * - Soft slicer, worst slack (ns)
     - -1.088
     - +0.628
   * - ``noise_term``, ``noise_partial`` (ns)
     - -1.088, -0.992
     - +3.009, +2.884, and +0.780 into the new ``square``
   * - ``inner_value`` (ns)
     - +0.448
     - +2.079
   * - Remodulator, worst slack (ns)
     - +0.228
     - -0.273
   * - Slicer flops
     - 1,060
     - 1,137

The slicer's worst path is now the outer table input (``outer_x``, +0.628
ns). The base's own global placement in run ``r20`` had -0.556 ns. The worst
path of the final revision has moved to the remodulator, whose RTL this run
did not change. It starts at the one-hot slot line ``slot_line[0]``, which
reaches the pilot select through an inverter and three buffers (2.97 ns)
before the carry-save tree. In run ``r20`` the same path had +0.228 ns, so it
rests on where the placer puts the line's loads.

Scan-replaced area
------------------

``make final-scan``, ``make final-base-scan`` (on a copy of the base netlist
of run ``r20``) and ``make final-outline``, 2 and 4 minutes::

    scan: 24320 scan flops on scan_en, 0 flops without a scan input
    scan: scan-replaced cell area 2815134 um2
    outline: base 2461466 um2 of cells with scan, 47.2% in that core
    outline: in the current 3082.3 x 2054.9 um die, final 54.4%, base 47.6%

The final revision has 14.4% more scan-replaced cell area than the base,
against 14.1% in run ``r20`` and about 8% in the requirements. The fix adds
77 flops and 7,098 um2.

Frozen placement
----------------

``signoff/doline_jd_final.toml`` now keeps ``placement``. The start database
(the base's ``4_pdn.odb``) holds the 144,834 standard cells of the base
netlist unplaced, and the item failed on every one of them (removed, or moved
from the origin by placement), with the nine macros unchanged. The
configuration therefore excepts the names of standard cells: those of
synthesis (``_*``, ``*$*``), the tie repair (``doline_jd``, ``doline_jd_*``)
and the clock-gate and SRAM wrappers (``*.u_gate``, ``*.u_macro_*``). No
pattern matches a macro. ``signoff run --only frozen`` with that table, on
the globally placed database of run ``r20`` (a copy of the configuration
with that database as ``odb``), in 62 s::

    PASS  frozen       8 of 8 items passed, 62 s
            note: placement: frozen.except allows 144834 changes

and on a copy of that database with ``u_core.u_taps.u_macro`` moved 10 um
east::

    FAIL  frozen       7 of 8 items passed, 65 s
            fail placement: 1 changes: u_core.u_taps.u_macro (was 1511.545 11.34 MX, is 1521.545 11.34 MX)

On this run's globally placed database it passes eight of eight items, 144,834
changes excepted, in 64 s.

Power grid comparison
---------------------

``make own-grid-compare`` (``scripts/own/grid_compare.tcl``) compares every
supply shape on Metal5 and TopMetal1, and every via that reaches them, of
the final layout with the base's power-grid database. On the base's
``4_pdn.odb`` against the final revision's ``4_pdn.odb`` of run ``r20``, in
5 s::

    grid_compare: VDD Metal5               start   9028 layout   9028
    grid_compare: VDD TopMetal1            start     41 layout     41
    grid_compare: VDD via:Metal5           start  11511 layout  11511
    grid_compare: VDD via:TopMetal1        start   9580 layout   9580
    grid_compare: VSS Metal5               start   9020 layout   9020
    grid_compare: VSS TopMetal1            start     41 layout     41
    grid_compare: VSS via:Metal5           start  11503 layout  11503
    grid_compare: VSS via:TopMetal1        start   9572 layout   9572
    grid_compare: 60296 shapes in start, 60296 in layout, 0 only in start, 0 only in layout
    grid_compare: PASS

The base's own detailed route (``7_2_route.odb`` of run ``r20``) and this
run's globally placed final database give the same 60,296 shapes and pass, so
placement and routing leave the grid alone.
``make own-case-grid`` moves the first VDD strap on Metal5 of the final
``4_pdn.odb`` by 2 um across its length (``tests/cases/own/grid_moved_strap.tcl``)
and expects the comparison to fail::

    grid_compare: only in start:  VDD Metal5 STRIPE 1515805 19340 1924820 21340
    grid_compare: only in layout: VDD Metal5 STRIPE 1515805 21340 1924820 23340
    grid_compare: 60296 shapes in start, 60296 in layout, 1 only in start, 1 only in layout
    grid_compare: FAIL

A missing database, a database that is not OpenDB, and a start database
without Metal5 or TopMetal1 shapes (the base's ``3_scan.odb``) each fail too.

Not run
-------

The stages after global placement of the final revision, its floorplan check
and its sign-off were not run on this netlist. The remodulator's slot line
was not changed. The unit table of ``make module-table`` was not made again.
The grid comparison has not run on a routed final layout, since none exists
yet.
