Base closure of the freeze on extracted parasitics
==================================================

Run ``r20`` left the base revision of the freeze (``3407c95``) at a detailed
route with no router violation. This run took that database through
extraction, the ECO stages and the timing ECO in place, at eight threads.
The ECO stages are those of commit ``e3ba0a1`` (``make eco``); the last stage
was then given two rules and a second pass in commits ``e9fedb4`` and the one
that lands this record.

Extracted timing of the route
-----------------------------

Extraction of ``7_2_route`` read setup 0.45 ns worse than global route did::

    report: 7_2_route slow corner setup WNS -0.991 ns TNS -14.2 ns, hold WNS 0.000 ns
    report: 7_2_route fast corner setup WNS 2.743 ns TNS 0.0 ns, hold WNS -0.044 ns

``flow/scripts/worst_paths.tcl`` (now with ``WORST_SPEF``) grouped the 52
failing endpoints. Two groups held the slack, both into the MAC array's
registered broadcast operand::

    -0.991     15  u_core.u_mac_array -> u_core.u_mac_array   (chip_select[2] -> broadcast_operand_q[7])
    -0.922     12  u_burst1 -> u_core.u_mac_array             (read_data[15] -> broadcast_operand_q[22])
    -0.290      8  u_core.u_sequencer -> u_core.u_mac_array
    -0.223     11  u_core.u_sequencer -> u_core.u_sequencer

This is the burst read select: a burst word is chosen from the four banks by
``chip_select``, the midamble edge is subtracted and the result saturated, all
in the cycle after the burst read register. The banks sit in pairs at the
south-west and north-west corners of the die and the MAC array in the middle,
so the select travels about 1.5 mm north, the chosen word 1.4 mm south and
then 1.5 mm east. Each leg was one routed wire of 250 to 520 fF.

ECO stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Parasitics
   * - ``7_2_route``
     - -0.991
     - -14.2
     - -0.044
     - extracted
   * - ``8_1_eco`` (repair, 286 buffers, 147 hold buffers)
     - -0.75
     - -
     - +0.05
     - extracted, new nets without wire
   * - ``8_2_eco_route`` (full route)
     - -2.052
     - -32.9
     - -0.041
     - extracted
   * - ``8_3_eco_size`` (sizing)
     - -0.88
     - -
     - +0.08
     - extracted, new nets without wire
   * - ``8_4_eco_route`` (full route)
     - -1.714
     - -25.6
     - +0.030
     - extracted
   * - ``final``, first pass
     - -0.695
     - -6.0
     - +0.055
     - extracted
   * - ``final``, second pass
     - -0.551
     - -4.4
     - +0.055
     - extracted
   * - ``final``, third pass
     - -0.264
     - -0.7
     - +0.048
     - extracted
   * - ``final``, fourth pass (layout of record)
     - -0.201
     - -0.5
     - +0.055
     - extracted

The routed rounds did not converge. ``repair_design`` in ``8_1`` and ``8_3``
judges a new net without its wire (the flow cannot mix placement estimates
with extracted parasitics), so it put buffers of size 1 on the long legs of
the burst read select::

    wire83205/X (sg13g2_buf_1)   0.419 pF  slew 2.645 ns  delay 1.904 ns   (8_2_eco_route)
    wire83508/X (sg13g2_buf_1)   0.269 pF  slew 1.697 ns  delay 1.241 ns   (8_4_eco_route)

Each full route undid the sizing round that came before it, since the sizing
round had judged its own new buffers as free. The timing ECO in place, which
keeps every untouched wire, is what brought the slack back.

Timing ECO in place
-------------------

The first pass (commit ``e9fedb4``) sized the size-1 wire buffers up and
added a rule for a logic gate that drives a heavy wire, which sizing cannot
mend when the gate has no larger size. On ``8_4_eco_route`` it found no such
gate, but after its own sizing and reroute one appeared::

    eco_timing: _342095_/Y drives 318.0 fF at 1.553 ns slew, buffered at (119.3, 1703.4)

The stage therefore runs twice, the second pass on the first pass's database
and parasitics. What was left then was wire delay on the select's long legs,
0.3 to 0.45 ns each behind size-8 and size-16 buffers. A third rule puts a
size-16 repeater halfway along each wire of a path within 0.1 ns of failing
that takes over 0.25 ns::

    eco_timing: rebuffer82013/X to rebuffer82012/A takes 0.423 ns of wire, repeated at (158.0, 1239.8)
    eco_timing: place74488/X to _342111_/C1 takes 0.310 ns of wire, repeated at (71.5, 740.9)
    eco_timing: rebuffer82013/X to place75498/A takes 0.423 ns of wire, repeated at (155.9, 1238.1)
    eco_timing: 3 long wires repeated

A fourth pass repeated one more leg (``wire83205/X`` to ``_340855_/C1``, 0.256 ns
of wire) and left the burst read select at -0.201 ns, TNS -0.5 ns, at four
endpoints of ``broadcast_operand_q`` and one of the substitution job. The
passes gained 0.14, 0.29 and 0.06 ns; the fourth was the last, because the
sign-off run could wait no longer. What remains is the select's RTL and
floorplan: four banks in two corners, one cycle from the read register to
the operand register. A register after the bank select, or both bank pairs
on one side, would remove it; the first changes the frozen RTL and the
second the frozen macro placement.

The layout of this record was built by the passes as they were written:
the first pass with the heavy-wire rule, the second pass with the same
script, and the third and later passes with the repeater rule as well. The
committed stage runs the passes with every rule from the start, so a rebuild
takes the same steps in a different order and is not expected to match this
layout cell for cell.

Clock trees on the routed layout
--------------------------------

The stage report of the first pass read ``core_clk`` at 2.791 to 3.594 ns of
insertion delay at the slow corner (mean 3.055 ns), 0.803 ns of skew, against
0.610 ns on ``7_2_route``. The SRAM clock pins lead the register mean by 0.72
to 0.99 ns, as ``cts.tcl`` intends.

Checks on the layout of record
------------------------------

The hand-off views were written from the fourth pass (``make gds views``) and
checked against it (``make check-views``)::

    check_lef: 210 pins with 290 shapes compared
    check_lef: PASS
    check_liberty: slow corner, 203 ports, largest difference 0.029 ns, tolerance 0.050 ns
    check_liberty: fast corner, 203 ports, largest difference 0.008 ns, tolerance 0.050 ns

The own checks ran on the fourth pass beside the sign-off run::

    scan_shift: 8 chains, 21484 flops shifted
    scan_shift: PASS
    four_state: 22331 samples of tap_ready, sym_valid, bus_ack and scan_out, 0 unknown
    four_state: PASS
    utilization: placed cells fill 47.70% of the free core area
    utilization: FAIL
    topmetal2: PASS

The four-state check first failed to elaborate the frozen RTL: its strict
language rules reject a use ahead of the declaration in
``rtl/jd_job_factor.sv`` (``issue``), which the flow's synthesis accepts
under VCS compatibility. The check now elaborates with the synthesis options,
and still fails on its open-reset case. The utilization miss is the pending
row ``own_utilization``.

``make clock-report`` read the routed clock trees twice. With parasitics that
it extracts itself from the routed wires it read ``core_clk`` at 1.839 to
2.677 ns at the slow corner, about 0.9 ns below the flow's own stage report on
the flow's extraction (2.791 to 3.594 ns). On the parasitics of the sign-off
run it reads:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Insertion delay, min / mean / max (ns)
     - Skew (ns)
   * - ``core_clk``
     - slow
     - 20,851
     - 2.798 / 3.068 / 3.564
     - 0.766
   * - ``core_clk``
     - fast
     - 20,851
     - 1.246 / 1.341 / 1.600
     - 0.354
   * - ``fe_clk``
     - slow
     - 253
     - 0.917 / 1.266 / 1.590
     - 0.673
   * - ``fe_clk``
     - fast
     - 253
     - 0.412 / 0.573 / 0.736
     - 0.324
   * - ``bus_clk``
     - slow
     - 380
     - 1.109 / 1.148 / 1.173
     - 0.063
   * - ``bus_clk``
     - fast
     - 380
     - 0.490 / 0.513 / 0.536
     - 0.045

The ``func`` and ``shift`` modes read the same trees. The nine ``core_clk``
SRAM clock pins sit at 2.063 to 2.366 ns at the slow corner, 0.7 to 1.0 ns
ahead of the register mean as ``cts.tcl`` intends. The self-extracted figures
are a fault of the report when no parasitics are given, and the own clock-slew
check, which extracts the same way, was run again on the sign-off run's
parasitics.

The clock-slew check, run on the same parasitics, passes at every corner and
in both modes::

    clock_slew: 29670 clock pins, 0 over their limit, the SDC limit binds on 0
    clock_slew: worst u_burst1.u_macro/A_CLK (slew 0.29 ns, limit 0.60 ns)
    clock_slew: func slow PASS

Sign-off runs
-------------

The first whole run (``signoff run signoff/doline_jd.toml --record -j 8``,
started at 19:08) was stopped at 19:36 by the kernel's out-of-memory killer,
after lock, design, size, structure, bench, crossings, equivalence,
placement, coverage, grid and antenna had passed. Beside it ran an early DRC
and LVS run on the first pass's GDS (its LVS passed, 14 of 14 items, and its
antenna check passed), the final revision's route, and, by mistake, a rebuild
of the ECO stage: ``make check-views`` names the abstract as an order-only
prerequisite, so after the two-pass stage was committed it started the stage
again in the main build folder. That rebuild was stopped before it wrote a
database, the early DRC run was stopped, and the check was rerun with ``make
-o`` on the written abstract. The whole run was started again at 19:56 with
ten jobs, the own checks and the final revision's runs given a higher
out-of-memory score. The idle-power check, whose netlist model needs about
6 GB to compile, was stopped twice by the out-of-memory killer beside it.

What the restarted run (started at 19:56 on commit ``e397973``) printed before this record was written (20:52)::

    OPEN  size         1 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.12624 ns (at least 0), u_burst1.read_data[13]$_DFF_P_/Q
            to u_core.u_mac_array.broadcast_operand_q[20]$_DFF_P_/D; 6 of 43463 endpoints miss, by 0.428 ns in all
    PASS  corners      12 of 12 items passed
    PASS  power        5 of 5 items passed
    PASS  macros       23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          14 of 14 items passed
    FAIL  rtl          4 of 6 items passed
            fail registers: 2641 of 20062 registers' next states differ from the RTL
            fail macros: 8 of 2280 macro inputs differ from the RTL

Sign-off reads the setup miss 0.075 ns smaller than the flow, at six
endpoints, and every hold item passes. The static drop is 0.06% on ``VDD``
and 0.05% on ``VSS`` at 121 mW. The RTL comparison failed on this layout
where the old RTL had passed (run ``r17``): 2,166 registers of the RTL and
1,884 of the final netlist found no partner, among them the MAC array's lane
operation pipeline and each lane's ``scale_select`` pair, which holds a value
and its complement. Registers that synthesis merges where the comparison
expects one each are the likely cause; it was not proven. Both misses are in
``signoff/pending``. At 21:10 DRC, gate-level simulation and the constraint
checks were still running. Of the DRC decks, five extra decks and the front
and well decks had written marker files with no item; the kit's main deck
(tiled) and one extra deck had not finished. The run therefore gave no verdict
and wrote no row to ``runs/signoff.csv`` before the session ended.
