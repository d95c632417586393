Whole sign-off run on the timing ECO layout
===========================================

``signoff run signoff/doline_jd.toml --record --out build/signoff-full -j 5``
judged the final database and GDS of run ``r15`` at commit ``e0f4e7c``: the
bench of run ``r16`` (the directed tests in the main bench) and the pending
list without the slack and electrical rows. It took 7,571 s. Results as
printed (times in seconds from its start, the text of the two pending rows
cut short)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    OPEN  size         1 of 2 items passed, 65 s
            fail cells: 1.4614e+05 cells (at most 62000), buffers and ties aside; 62000 planned [open: ...]
    PASS  structure    6 of 6 items passed, 69 s
    PASS  bench        17 of 17 items passed, 163 s
            note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
    PASS  placement    3 of 3 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  crossings    7 of 7 items passed, 231 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  grid         7 of 7 items passed, 585 s
    PASS  antenna      1 of 1 items passed, 700 s
    PASS  parasitics   3 of 3 items passed, 887 s
    PASS  electrical   19 of 19 items passed, 888 s
    PASS  slack        39 of 39 items passed, 902 s
    PASS  corners      12 of 12 items passed, 910 s
    PASS  exceptions   3 of 3 items passed, 1170 s
    PASS  constrained  19 of 19 items passed, 1170 s
    PASS  clocks       22 of 22 items passed, 1170 s
    PASS  sdc          24 of 24 items passed, 1170 s
    PASS  lvs          14 of 14 items passed, 2061 s
    PASS  routing      6 of 6 items passed, 2697 s
    PASS  macros       23 of 23 items passed, 3656 s
    PASS  power        5 of 5 items passed, 4507 s
    PASS  ir           2 of 2 items passed, 5364 s
    PASS  gatesim      24 of 24 items passed, 5382 s
    PASS  mutants      2 of 2 items passed, 5723 s
    PASS  rtl          6 of 6 items passed, 6056 s
    PASS  drc          3 of 3 items passed, 7571 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_slot_cycles: 77473 (at most 63000) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN doline_jd (not signed off): 27 passed; open: size, goals;
            not applicable: frozen, rebuilt, levels, faults, record

Every timing and electrical item passes in both modes at every corner. The
worst slacks in the reports are::

    func  slow_1p08V_125C  setup +0.098 ns   hold +0.055 ns
    func  typ_1p20V_25C    setup +2.047 ns   hold +0.056 ns
    func  fast_1p32V_m40C  setup +2.734 ns   hold +0.041 ns
    shift slow_1p08V_125C  setup +1.071 ns   hold +0.055 ns
    shift fast_1p32V_m40C  setup +5.467 ns   hold +0.041 ns

Against run ``r13``, setup went from -0.174 ns at 7 endpoints to +0.098 ns,
hold from -0.068 ns at 74 endpoints to +0.041 ns, and the one capacitance
miss is gone, all from the last stage of run ``r15``. The flow's own final
report had read +0.093 ns and +0.048 ns. The bench's twelve runs took 49 s
in all, over the 40 s that sign-off asks for.

What stays open is on the pending list: the cell count (146,139 logic cells
against 62,000) and the slot throughput (77,473 cycles against 63,000). Both
need RTL changes, which the freeze leaves out. The figures of this run are in
``signoff.csv`` (setup +0.098 ns, hold +0.041 ns, 137.121 mW, 3,043,530 um2
of cells, 9.538 m of wire). DRC did not check density.

Own checks
----------

The own checks other than idle power ran on the ``r15`` layout beside its
first sign-off run (record ``r15_timing_eco``). The idle-power check ran
alone after this run (``make own-idle-power``, three threads, files of commit
``e0f4e7c``) on the routed netlist of ``r15`` with extracted parasitics::

    idle_power: workload: standard cells 1.182458e-01 W, of which clock 4.045938e-02 W; macros 1.944850e-03 W left out
    idle_power: idle: standard cells 1.433597e-02 W, of which clock 7.373211e-03 W; macros 5.623752e-06 W left out
    idle_power: idle is 12.12% of full load, limit 15%
    idle_power: PASS

Known weaknesses
----------------

These were found in runs ``r14`` to ``r17`` and are not fixed.

* ``repair_design`` judges a net by its extracted wire, which a new buffer
  does not shorten, so the last stage buffers SRAM outputs by its own rule.
  Another long net near a limit would need the same.
* The last stage's setup lines and its antenna loop repeat those of the
  earlier ECO scripts. Merging them changes those stages' inputs and forces a
  rerun from ``8_1_eco``.
* Run ``r15`` took the routed database of ``r13`` as its ``8_4_eco_route``
  stage, so a clean ``make eco`` repeats that 50-minute route.
* Mutant 96 is caught only through the latency limit, 142 cycles over it.
  The test ``release_meets_event`` aims at the block's present latencies.
* The bench's ``bus_ack`` check during a core or front-end reset is stricter
  than the Interface chapter asks, and is relaxed only in
  ``reset_meets_write``. Each test runs in a process of its own, which
  depends on how Verilator 5.046 schedules them.
* The idle-power check's netlist model takes about 6 GB to compile, so it
  cannot run beside a whole sign-off run's DRC decks on this machine.
