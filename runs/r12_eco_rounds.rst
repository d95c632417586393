ECO rounds on the routed database, and the first whole sign-off run
=====================================================================

The routed database of run ``r10`` (RTL of ``88c1cc2``) went through the
ECO stages of the flow at commit ``9728d82``: a repair round on the extracted
parasitics (``8_1_eco``), a full route with antenna repair on the routed wires
(``8_2_eco_route``), a sizing round (``8_3_eco_size``) and a last full route
(``final``), all at 8 threads.

Repair round, route and antenna rounds
--------------------------------------

The first round repairs slew, capacitance, fanout and long wires with margins,
splits the two bus-clock gate roots with 16 loads, repairs setup without a
limit and then hold, on the parasitics extracted from ``7_2_route``::

    report: 7_2_route slow corner setup WNS -1.712 ns TNS -118.8 ns, hold WNS -0.083 ns
    [INFO RSZ-0037] Found 815 long wires.
    [INFO RSZ-0038] Inserted 1012 buffers in 1044 nets.
    eco: clknet_0_u_regs.counter_clk with 16 loads split into 2 branches
    eco: clknet_0_u_regs.commit_clk with 16 loads split into 2 branches
    eco: 12 clock leaf drivers upsized
    repair_timing -setup: WNS -1.564 to -0.696 ns (0.15 ns margin), 436 cells resized
    [INFO RSZ-0032] Inserted 392 hold buffers.
    eco: 1910 new or resized cells

The route after it::

    eco_route: 0 violations left by the router
    eco_route: 37 nets over the antenna ratio
    eco_route: round 1, 37 nets over the ratio
    eco_route: round 2, 2 nets over the ratio
    eco_route: 2 rounds, 0 router violations left
    eco_route: 0 nets over the antenna ratio
    report: final slow corner setup WNS -1.734 ns TNS -426.8 ns, hold WNS -0.312 ns
    report: final fast corner setup WNS 2.617 ns TNS 0.0 ns, hold WNS -0.119 ns

The antenna rounds on the routed wires work: 37 nets to 0 in two rounds of
about seven minutes each. The repair round did not: setup came back 0.2 ns
worse than before it. The worst path runs through two new wire buffers of the
smallest size (0.56 and 0.98 ns), because the repair sees a new net without
any wire (the extracted parasitics cannot be mixed with placement estimates,
EST-0104) and so judged those buffers as free. The 800 um wire limit also
warned that it lies below the length at which buffers pay (RSZ-0065, 1,471
um).

Sizing round
------------

The sizing round keeps every net and so its extracted wires: it repairs setup
by sizing alone on the parasitics extracted from ``8_2_eco_route``, then hold.
On this database ``repair_timing`` alone stopped with signal 11 in the global
router's callback (``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``),
read from the database and from its DEF alike; with ``repair_design`` run
first it completed (trials in a scratch folder, not part of the flow).

::

    report: 8_2_eco_route slow corner setup WNS -1.734 ns TNS -426.8 ns, hold WNS -0.312 ns
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0035] Found 10 fanout violations.
    [INFO RSZ-0036] Found 15 capacitance violations.
    repair_timing -setup: WNS -1.734 to -1.207 ns (0.05 ns margin), 458 cells resized, 8 endpoints left
    repair_timing -hold: 311 hold buffers, worst hold 0.080 ns
    eco_size: 0 clock leaf twins
    eco_size: 696 new or resized cells

The leaf twins took no net: the leaves with slow register pins also drive
other clock buffers, and the twin is only made for a net of registers alone
(a probe on ``8_2_eco_route`` showed ``u_core.u_pivot.floored`` at 0.245 ns on
a net of two registers and four leaf buffers behind a ``buf_16``).

Final route and report
----------------------

::

    eco_route: 0 violations left by the router
    eco_route: 27 nets over the antenna ratio
    eco_route: round 1, 27 nets over the ratio
    eco_route: 1 rounds, 0 router violations left
    eco_route: 0 nets over the antenna ratio
    report: final slow corner setup WNS -2.313 ns TNS -17.3 ns, hold WNS 0.093 ns
    report: final fast corner setup WNS 2.642 ns TNS 0.0 ns, hold WNS 0.021 ns
    report: final core_clk 21334 registers, slow insertion delay 2.880 to 3.687 ns (mean 3.374), skew 0.808 ns
    report: final core_clk worst clock slew 0.270 ns at clkbuf_leaf_1050_u_core.response_clk/A
    report: final fe_clk worst clock slew 0.577 ns at clkbuf_leaf_43_fe_clk_port/A
    report: final 197479 cells (25485 buffers), 3023908 um2 of standard cells without fill
    gds: build/flow/final.gds written

Total negative slack fell from -134.3 ns (run ``r11``) to -17.3 ns and hold is
met at both corners, but the worst path got worse: it runs from
``u_burst1.read_data[2]`` through a chain of about 40 ``rebuffer`` cells
(``rebuffer83697`` to ``rebuffer83737``, 4.5 ns) into
``u_core.u_mac_array.broadcast_operand_q[2]``. The chain was made by the
repair of the global-route stage; it is in the ``r11`` netlist too. The
sizing round may not remove buffers, and the chain removal of the placement
stage does not run after global route. The next worst endpoints,
``broadcast_operand_q[4]`` and ``[11]``, miss by 1.42 and 1.32 ns on the
burst buffers' read data across the die.

The views (``make views``) were written for the first time: the timing
models ``doline_jd_slow.lib`` and ``doline_jd_fast.lib``, each in a session of
its own, the abstract LEF, the netlist and the parasitics.

The picture ``layout_routed.png`` shows this final layout (cell outlines with
fill, Metal5 and TopMetal1).

Sign-off
--------

The first whole run, ``signoff run signoff/doline_jd.toml --record --out
build/signoff-full -j 5``, judged ``build/flow/final.odb`` and ``final.gds``
of this run. Results as printed (times in seconds from its start)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    OPEN  size         1 of 2 items passed, 84 s
    PASS  structure    6 of 6 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  crossings    7 of 7 items passed, 626 s
    PASS  coverage     3 of 3 items passed, 1124 s
    PASS  placement    3 of 3 items passed, 1132 s
    PASS  antenna      1 of 1 items passed, 1437 s
    PASS  lvs          14 of 14 items passed, 2233 s
    PASS  bench        17 of 17 items passed, 2626 s
    PASS  parasitics   3 of 3 items passed, 2854 s
    OPEN  electrical   11 of 19 items passed, 2854 s
            fail slew/func/slow_1p08V_125C: 10 pins over; worst u_core.u_factor1.u_macro/A_ADDR[0]
                 0.8086 ns (at most 0.5952), _502178_/A1 2.649 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 13 pins over; worst max_length84781/X 413.4 fF
                 (at most 300), wire84779/X 370.2 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 7 pins over; worst max_length84781/X 370.5 fF
            fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst max_length84781/X 327.7 fF
    PASS  corners      12 of 12 items passed, 2857 s
    OPEN  slack        38 of 39 items passed, 2857 s
            fail setup/func/slow_1p08V_125C: -2.3181 ns (at least 0), u_burst1.read_data[2]$_DFF_P_/Q to
                 u_core.u_mac_array.broadcast_operand_q[2]$_DFF_P_/D; 75 of 44430 endpoints miss, by 18.61 ns in all
    PASS  grid         7 of 7 items passed, 3103 s
    PASS  exceptions   3 of 3 items passed, 3452 s
    PASS  constrained  19 of 19 items passed, 3452 s
    OPEN  clocks       20 of 22 items passed, 3453 s
            fail slew/func/typ_1p20V_25C: 194.11 ps (at most 150), u_core.u_pivot.floored$_DFFE_PN0P_/CLK;
                 3 of 21967 pins over (the same in shift mode)
    PASS  sdc          24 of 24 items passed, 3453 s
    PASS  power        5 of 5 items passed, 3551 s
    PASS  ir           2 of 2 items passed, 4508 s
    PASS  gatesim      24 of 24 items passed, 5021 s
    PASS  routing      6 of 6 items passed, 5099 s
    PASS  macros       23 of 23 items passed, 5099 s
    PASS  mutants      2 of 2 items passed, 5680 s
    PASS  rtl          6 of 6 items passed, 5847 s

    FAIL  drc          3 of 4 items passed, 7407 s
            fail pending/*: nothing fails under the pending row doline_jd:drc: remove the row
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_slot_cycles: 77473 (at most 63000)
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL doline_jd (not signed off): 23 passed; failed: drc; open: size, slack, clocks,
            electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

DRC found no marker in any deck, extra rules included, in 7,407 s. The run
fails only because the pending list it read at its start still held a row for
DRC, written when no DRC run had ever finished; the row was removed during the
run, and the check counts a row with nothing under it as a failure. Every
other miss is on the list, so these results read SIGNOFF OPEN with the list
as committed, which the second whole run below shows. Its figures were in
``runs/signoff.csv`` until run ``r13`` wrote that file again (setup -2.318
ns, hold +0.024 ns, 136.3 mW, 3,023,910 um2 of cells).

Against run ``r11``: antenna, crossings, fanout and hold pass; setup misses
at 75 endpoints instead of 528 and by 18.6 ns in all instead of 145.6, but
the worst path is 0.74 ns worse (the rebuffer chain above); the slew and
capacitance misses that are left sit mostly on the long-wire buffers of the
first repair round (``max_length*``, ``wire*``), the same cells that cost the
setup.

The run before this one, on the ``r11`` layout (``--out build/signoff-r11``),
was stopped by the kernel's out-of-memory killer after its power check, while
an ECO round, its DRC decks and a gate-level build ran at the same time; the
sign-off process alone held 13 GB. This run used five jobs, with no flow stage
beside it.

Own checks
----------

On the same final database and GDS: scan shift (8 chains, all 21,967 flops),
four-state, utilization (49.78% of the free core area, on ``3_scan.odb``),
clock slew and TopMetal2 pass. The idle-power check ran on the routed netlist
of run ``r11`` only (12.25%, limit 15%; full load 117.137 mW, idle 14.351 mW
of standard-cell power, typical corner), after its netlist build was made to
work around a Verilator 5.046 fault; it has not run on this netlist. Its
confirmation run reached its PASS line, but the make and wrapper around it
were stopped from outside (a ``pkill`` of the own-check wrapper meant for
another job), so that run has no summary line.

Second whole run
----------------

A second whole run on the same layout, with the pending list as committed
(``signoff run signoff/doline_jd.toml -D flow=build/flow-r12 --out
build/signoff-r12b -j 3``, on a saved copy of this run's folder, beside the
flow stages of run ``r13``), took 9,630 s and ended::

    PASS  drc          3 of 3 items passed, 8714 s
            note: density was not checked
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN doline_jd (not signed off): 25 passed; open: size, slack, clocks, electrical, goals;
            not applicable: frozen, rebuilt, levels, faults

Every other check printed the figures of the first run (setup -2.3181 ns,
the same 10 slew and 13 capacitance pins, 194.11 ps of clock slew), and the
record check found the 22 figures of ``signoff.csv`` again.

The idle-power check then ran on this layout (``make own-idle-power
OWN_DB=build/flow-r12/final.odb``, three threads, about 80 minutes)::

    idle_power: workload: standard cells 1.174175e-01 W, of which clock 4.011029e-02 W; macros 1.944850e-03 W left out
    idle_power: idle: standard cells 1.441291e-02 W, of which clock 7.451573e-03 W; macros 5.623752e-06 W left out
    idle_power: idle is 12.27% of full load, limit 15%
    idle_power: PASS

What is left
------------

* Setup: remove the rebuffer chains after the global-route stage's repair,
  as the placement stage does, and bring the burst buffers' read data closer
  to the MAC array or give it a register stage (an RTL change after freeze,
  with this report as its reason).
* Electrical: the long-wire buffers of the first repair round need a size
  that the extracted wires justify; the 800 um wire limit is below what pays.
* Clock slew: three register pins behind leaves that also feed other clock
  buffers; the twin of the sizing round only takes leaves of registers alone.
