Final outline and repair on global-route parasitics
===================================================

The RTL of ``88c1cc2`` went through the whole flow again, from the floorplan,
at commit ``467915b`` with eight threads: the outline fixed from the final
revision, a 1 ns data slew limit in the flow, repair on global-route
parasitics, and rebuffer chains removed in the routed round.

Outline
-------

``make final-rtl final-synth final-scan final-base-scan final-outline`` on the
frozen RTL gave the same final netlist as run ``r09``, so the same outline::

    final-synth: 172,113 logic cells (25,408 flops), 2,607,387 um2
    scan: scan-replaced cell area 3166378 um2
    outline: die 3241.6 x 2167.8 um, 7027122 um2 (7.027 mm2)
    outline: base 2695890 um2 of cells with scan, 46.0% in that core

``flow/settings.tcl`` now holds that die, and the base revision fills 46.0%
of the free core, not about 50%, because the final revision adds 16.7% of
cell area instead of 8%. The own utilization check (target 50%, 2 points)
fails on it and is listed. The floorplan check of CI holds the final
revision's recorded area to 54% within a point (54.1%) and the base below it,
and its wrong-targets case fails both verdicts.

Causes and fixes
----------------

Run ``r12`` lost most of its slack between placement and extraction (-0.254
ns after the tree, -1.175 ns at global route, -1.712 ns extracted) and had no
repair on global-route parasitics. Its worst path began with a register
output at 1.77 ns of slew into a gate input at 1.25 ns, 3.2 ns for two cells,
which the cells' own limit of about 2.5 ns allows; on its final layout 639
outputs switched slower than 1 ns. The flow therefore

* sets a 1 ns slew limit on the design in the flow only,
* repairs slew, capacitance, setup and hold on global-route parasitics with
  incremental routing, as the stock flow does,
* removes rebuffer chains after setup repair at the tree and in the routed
  round, and
* buffers no wire for its length alone in the routed round.

Stages
------

::

    report: 5_4_detail_place setup WNS -0.100 ns TNS -1.1 ns at the slow corner
    cts: 0 chained rebuffers
    report: 6_cts slow corner setup WNS -0.128 ns TNS -0.5 ns, hold WNS 0.055 ns
    [INFO RSZ-0038] Inserted 35 buffers in 51 nets.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.916 |      -89.6 |     -216.7 |    556 |
    final |      18 |     632 |      295 |      0 |   221 |    +0.1% |   -0.119 |       -0.4 |       -0.1 |      5 |
    global_route: 17 chained rebuffers left to the routed round
    [INFO RSZ-0032] Inserted 154 hold buffers.
    report: 7_1_global_route slow corner setup WNS -0.145 ns TNS -1.5 ns, hold WNS 0.033 ns
    detail_route: 0 violations left by the router
    report: 7_2_route slow corner setup WNS -0.478 ns TNS -7.5 ns, hold WNS -0.089 ns
    eco: 17 chained rebuffers
    [INFO RSZ-0026] Removed 17 buffers.
    [INFO RSZ-0032] Inserted 197 hold buffers.
    eco_route: 2 rounds, 0 router violations left
    report: 8_2_eco_route slow corner setup WNS -0.646 ns TNS -5.2 ns, hold WNS 0.074 ns
    eco_size: 5 clock leaf twins
    [INFO RSZ-0032] Inserted 443 hold buffers.

The repair on global-route parasitics took the worst slack from -0.916 to
-0.119 ns in a few minutes. The chain removal at global route stopped the
first attempt of the stage with signal 11 in ``GlobalRouter::removeNet``
(``remove_buffers`` with the global router's nets loaded), so the stage now
only counts the chains, and the routed round removed the 17 of them.

The worst paths after the routed round are the burst buffers' read data into
``u_core.u_mac_array.broadcast_operand_q`` across the die (-0.65 ns at
``8_2_eco_route``), the same group as the second worst of run ``r12``.

Final route and report
----------------------

::

    eco_route: 0 violations left by the router
    eco_route: round 1, 18 nets over the ratio
    eco_route: 1 rounds, 0 router violations left
    report: final slow corner setup WNS -0.153 ns TNS -0.5 ns, hold WNS -0.052 ns
    report: final fast corner setup WNS 2.758 ns TNS 0.0 ns, hold WNS -0.062 ns
    report: final core_clk 21334 registers, slow insertion delay 3.038 to 3.792 ns (mean 3.411), skew 0.754 ns
    report: final 198370 cells (26824 buffers), 3040532 um2 of standard cells without fill
    gds: build/flow/final.gds written

.. list-table::
   :header-rows: 1

   * - Slow-corner setup, WNS / TNS (ns)
     - ``r12``
     - ``r13``
   * - after the tree (estimates)
     - -0.254 / -0.3
     - -0.128 / -0.5
   * - global route
     - -1.175 / -245.2
     - -0.145 / -1.5
   * - detailed route, extracted
     - -1.712 / -118.8
     - -0.478 / -7.5
   * - after the routed round and its route
     - -1.734 / -426.8
     - -0.646 / -5.2
   * - final
     - -2.313 / -17.3
     - -0.153 / -0.5

The worst setup path now runs from ``u_core.u_writer.waiting[0]`` into
``u_core.pilots_write_data_q[48]``: it launches 0.66 ns later on the tree
than it captures, and crosses a fanout tree of single-strength placement
buffers (0.54 ns of slew). The burst buffers' read data into the MAC array
follow at -0.08 ns.

Hold fails after the last full route: the sizing round repaired hold with
0.08 ns of margin on the parasitics of ``8_2_eco_route`` (443 buffers), and
the full route after it changed clock and data wires alike, so a few
scan-data inputs of the MAC array lanes read -0.06 ns at the fast corner
(``product_im[8]``, ``delay_op[0][160]``, ``delay_broadcast[0][10]``). These
are shift-mode paths. A hold repair on the final routed database with an
incremental route, instead of a full one, is the next step; it was not
written or run.

A timing session on the final database with the flow's extracted parasitics
and the cells' own slew limits (``build/explore``, not part of the flow;
the same session on the ``r12`` layout read the same setup, slew and
capacitance misses as its sign-off) read::

    worst slack max -0.15
    worst slack min -0.06
    predict: register clock pins over 0.19 ns at slow: 0, worst 0.173737 at u_core.u_remod.pilot_chip[9]$_DFF_P_/CLK
    u_core.u_taps.u_macro/A_DOUT[6]         0.06    0.07   -0.01 (VIOLATED)

so the clock-slew row was taken off the pending list and the slack and
electrical rows were given these figures before the sign-off run.

Own checks
----------

On the final database and GDS of this run (``scripts/own/own_checks.sh``
with each check, two threads)::

    scan_shift: 8 chains, 21967 flops shifted
    four_state: PASS
    utilization: placed cells fill 46.09% of the free core area
    utilization: FAIL
    clock_slew: PASS
    topmetal2: PASS

The utilization check holds the base to about 50% and fails, as listed.
The idle-power check ran on this netlist beside the sign-off run
(``make own-idle-power``, three threads)::

    idle_power: workload: standard cells 1.182216e-01 W, of which clock 4.045938e-02 W; macros 1.944850e-03 W left out
    idle_power: idle: standard cells 1.433588e-02 W, of which clock 7.373211e-03 W; macros 5.623752e-06 W left out
    idle_power: idle is 12.13% of full load, limit 15%
    idle_power: PASS

Sign-off
--------

The whole run, ``signoff run signoff/doline_jd.toml --record --out
build/signoff-full -j 5``, judged ``build/flow/final.odb`` and ``final.gds``
of this run, with the pending list of commit ``ec88cc6``, and took 8,400 s.
Results as printed (times in seconds from its start)::

    OPEN  size         1 of 2 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 2010 s
    OPEN  electrical   17 of 19 items passed, 3642 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_taps.u_macro/A_DOUT[6] 69.63 fF (at most 64)
    OPEN  slack        32 of 39 items passed, 3646 s
            fail setup/func/slow_1p08V_125C: -0.17434 ns (at least 0), u_core.u_writer.waiting[0]$_DFFE_PN0P_/Q to
                 u_core.pilots_write_data_q[48]$_DFF_P_/D; 7 of 44429 endpoints miss, by 0.451 ns in all
            fail hold/func/fast_1p32V_m40C: -0.067892 ns (at least 0), u_core.u_slot_control.processing$_DFFE_PN0P_/Q to
                 u_core.u_mac_array.g_lane[0].u_lane.product_im[8]$_DFF_P_/SCD; 74 of 44323 endpoints miss, by 1.583 ns in all
    PASS  gatesim      24 of 24 items passed, 4900 s
    PASS  clocks       22 of 22 items passed, 4916 s
    PASS  drc          3 of 3 items passed, 8400 s
            note: density was not checked
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN doline_jd (not signed off): 25 passed; open: size, slack, electrical, goals;
            not applicable: frozen, rebuilt, levels, faults, record

Every other check passed as in run ``r12`` (lock, design, structure, equiv,
crossings, placement, bench, coverage, lvs, power, grid, parasitics, corners,
ir, exceptions, constrained, sdc, routing, macros, mutants, rtl). Against
``r12``: the clock check passes (the twin took the registers of the leaves
that also drive clock buffers), the slew misses are gone with the long-wire
buffers, setup misses at 7 endpoints by 0.451 ns in all instead of 75 by
18.61 ns, and hold now misses on scan-data inputs. Hold fails in the
functional mode too, since the cells' hold check on the scan-data pin does
not depend on the scan enable. The figures are in ``signoff.csv`` (setup
-0.174 ns, hold -0.068 ns, 137.089 mW, 3,040,530 um2 of cells).

What is left
------------

* Hold: a scripted stage on the final routed database that repairs hold on
  the extracted parasitics, legalizes only the new buffers and routes only
  the nets it touched, so that the wires it was judged on stay.
* Setup: the control path into the pilots write data needs its fanout tree
  sized on extracted parasitics, or a later launch clock for its capture
  registers; the burst buffers' read data into the MAC array are within
  0.1 ns.
* Electrical: the taps SRAM's output ``A_DOUT[6]`` drives 69.63 fF, and
  needs a buffer beside the macro.
* Size and throughput stay open, since the cuts change the RTL.
