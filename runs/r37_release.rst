Release 1.0: both revisions from a clean clone, record runs and release runs
============================================================================

Release 1.0 is the commit that adds this record (tag ``release-1.0``). Its
release run, ``r37``, built and judged both revisions in a clean clone of
commit ``d785b0f`` with an empty build folder under ``/var/cache``. The
commits from ``d785b0f`` to release 1.0 change the Makefile's ``release``
target, the records in ``runs/``, the README and the integration notes, and no
input of the flows or of the sign-off configurations (``git diff --stat
d785b0f release-1.0``). The folder beside the clone held a link to the
specification's locked limits, so that the sign-off runs' ``lock`` check
compared them; the repository does not name that folder.

What ran
--------

1. ``make release`` at ``d785b0f``, from 17:04:10 UTC on 2026-12-27. At that
   commit the target ran the steps of ``make signoff`` with each sign-off run
   given ``--release --record``. ``signoff`` refused that pair at once (exit
   2, 1 s: ``SIGNOFF ERROR: CI and releases compare figures with the record;
   write it in a run of your own``), once for each revision, and ran the rest:
   both revisions' flows (base at 8 threads, final revision at 6), the own
   checks, the view checks, the pinout and grid comparisons and the idle power
   of each revision. The target was changed at ``26efcc5``: ``make release``
   now runs the two release runs after ``make signoff``.
2. In the same clone and build folder, by hand, with the commands of the
   Makefile's targets at ``26efcc5``, one sign-off run at a time since two do
   not fit in memory side by side:

   - ``make signoff-base-run`` (``signoff run signoff/doline_jd.toml --record
     --out build/signoff-full -j 7``), once the base's layout had passed;
   - ``signoff run signoff/doline_jd.toml --release --out
     build/signoff-release-base -j 7``, metered as ``release-base``;
   - ``make final-signoff-run`` (``signoff run signoff/doline_jd_final.toml
     --record --out build/signoff-final -j 7``), once the final revision's
     layout and the base's release run had ended;
   - ``signoff run signoff/doline_jd_final.toml --release --out
     build/signoff-release-final -j 7``, metered as ``release-final``.

3. ``make clock-report`` on each record run's ``slow`` and ``fast``
   parasitics, and the layout picture (the two commands of ``make
   flow-image``) on the base's ``final.odb``.

Flows
-----

Both flows repeat ``r36`` figure for figure at the same thread counts: the
base -0.146 ns after the trees, -0.372 ns at global route, +0.027 / 0.037 ns
after the first ECO round and +0.028 ns slow setup / +0.055 ns fast hold in
the final report; the final revision -1.446 ns after the trees, -0.300 ns at
global route, -0.021 / -0.065 ns after the first round and +0.054 ns / +0.038
ns in the final report. The layout picture of the base (``runs/layout_routed.png``)
is byte for byte the one of ``r36``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Global place
     - Global route
     - Detailed route (peak)
     - ECO rounds (peak)
     - Synthesis to views
   * - base, 8 threads
     - 28.7 min
     - 9.8 min
     - 22.6 min (7.35 GiB)
     - 24.4 and 21.9 min (10.89 GiB)
     - 2 h 14 min (17:04 to 19:18 UTC)
   * - final, 6 threads
     - 37.3 min
     - 14.1 min
     - 38.6 min (7.75 GiB)
     - 34.5 and 35.3 min (11.85 GiB)
     - 3 h 14 min (17:04 to 20:18 UTC)

Base: record run, own checks, views and clock trees
----------------------------------------------------

The record run started at 19:29:58 UTC, 12 minutes after the base's layout
had passed (the refused step had failed at 19:18), and ended after 2,731 s at
a metered peak of 30.48 GiB. As printed: ``SIGNOFF OPEN doline_jd (not signed
off): 26 passed; open: size, constrained, goals; not applicable: frozen,
rebuilt, levels, faults, record``. It wrote 20 figures to ``runs/signoff.csv``,
which equal those of ``r36``. Its figures:

- slack 39 of 39 items: setup +0.007 ns (0.006957) in ``func`` at the slow
  corner, +0.668 ns in ``shift``; hold +0.057 ns at the fast corner;
- rtl 6 of 6 (2,707 s, the longest check), gatesim 24 of 24, equiv 6 of 6,
  bench 17 of 17, mutants 86.7% (control 85%), coverage 3 of 3;
- drc 3 of 3, lvs 14 of 14, antenna, routing (0 router violations), clocks
  22 of 22 (clock slew 112.4 ps), electrical 19 of 19, exceptions 3 of 3, sdc
  24 of 24, crossings 10 of 10;
- power 119.60 mW at the workload (clock 42.49 mW), IR drop 0.075%
  (0.905 mV);
- 120,931 logic cells, 21,463 registers, 168,528 placed cells,
  2,753,655 um2 of standard cells, 8.57 m of wire;
- open on their rows: ``size`` (120,931 against 62,000), ``goals``
  (``bench_slot_cycles`` 66,128 against 63,000), ``constrained`` (18 of 19,
  the shift-mode crossing bound on ``scan_en``).

``make own-layout-checks`` (step ``base-own-checks``, 776 s) exits non-zero on
the one pending item: scan shift through all 8 chains (21,463 flops),
four-state, clock slew and TopMetal2 pass; utilization reads 47.40% against
50% within 2 points (pending ``own_utilization``). ``make own-idle-power``
(step ``base-idle-power``, 3,907 s, 8.53 GiB) passes: 13.26% against the limit
of 15%.

The view checks (step ``base-view-checks``) pass the abstract (210 pins, 290
shapes, every layer obstructed) and the fast model (largest difference
0.009 ns) and fail the slow model at ``fe_rst_n`` by 0.062 ns against the
0.050 ns tolerance, as in ``r36``, whose record gives the cause (133 fF of
wire between the pin and its first buffer; a buffer at the pin is the fix,
and the flow places none).

``make clock-report``: ``core_clk`` 20,830 registers at 2.819 / 3.161 /
3.543 ns (skew 0.725 ns) slow and 1.235 / 1.373 / 1.549 ns (skew 0.314 ns)
fast; ``fe_clk`` skew 0.548 ns slow, 0.297 ns fast; ``bus_clk`` 0.141 ns
slow, 0.075 ns fast; ``shift`` as ``func``.

Final revision: record run, own checks, views and clock trees
-------------------------------------------------------------

The record run started at 20:59:55 UTC, once the base's release run had only
its ``rtl`` check left, and ran beside that check, the final revision's idle
power and the CI run of ``26efcc5``. It ended after 4,213 s (against 3,257 s
in ``r36``, alone but for the base's idle power) at a metered peak of
37.74 GiB. As printed: ``SIGNOFF OPEN doline_jd-final (not signed off): 27
passed; open: size, constrained, goals; not applicable: rebuilt, levels,
faults, record``. It wrote 20 figures to ``runs/signoff.csv``, which equal
those of ``r36``, so the committed file is unchanged. Its figures:

- slack 39 of 39 items: setup +0.059 ns (0.058996) in ``func`` at the slow
  corner, +0.527 ns in ``shift``; hold +0.020 ns (0.019586) at the fast
  corner in both modes;
- rtl 6 of 6 (4,158 s), gatesim 24 of 24, equiv 6 of 6, frozen 8 of 8, bench
  17 of 17, mutants 86.7% (control 75%);
- drc 3 of 3, lvs 14 of 14, antenna, routing (0 router violations), clocks
  22 of 22 (clock slew 140.9 ps), electrical 19 of 19, exceptions 3 of 3, sdc
  24 of 24, crossings 10 of 10;
- power 131.97 mW at the workload (clock 49.03 mW), IR drop 0.047%
  (0.566 mV);
- 141,811 logic cells, 24,299 registers, 196,380 placed cells,
  3,192,506 um2 of standard cells, 9.98 m of wire;
- open on their rows: ``size``, ``goals`` (``bench_slot_cycles`` 66,506
  against 63,000), ``constrained`` (18 of 19).

``make final-own-checks`` (step ``final-own-checks``, 1,193 s, 5.98 GiB)
passes all five: scan shift through all 8 chains (24,299 flops), four-state,
utilization 54.91% (target 54% within 1 point), clock slew, TopMetal2. ``make
final-idle-power`` (step ``final-idle-power``, 5,573 s beside the base's
release run and the final record run, metered peak 9.52 GiB) passes:
standard cells with the clock tree draw 14.18 mW in the idle window against
114.64 mW at the workload, 12.37% against the limit of 15% (macros left out:
2.00 mW and 0.006 mW). This is the first measured figure of the final
revision's ratio; its step of ``r36`` had not ended.

The view checks (step ``final-view-checks``) pass: the abstract equals the
database (210 pins, 290 shapes, every layer obstructed), the models lie
within 0.028 ns (slow) and 0.007 ns (fast) of the layout.

``make clock-report`` (``FLOW_VARIANT=final``, the final database and the
record run's parasitics): ``core_clk`` 23,666 registers at 2.979 / 3.254 /
3.869 ns (skew 0.890 ns) slow and 1.295 / 1.424 / 1.746 ns (skew 0.451 ns)
fast, its 9 SRAM clock pins at 2.358 to 2.538 ns slow; ``fe_clk`` skew
0.456 ns slow, 0.283 ns fast; ``bus_clk`` 0.101 ns slow, 0.047 ns fast.

Comparisons
-----------

``make pinout-compare`` passes (208 pins in each revision's pin order, 210
LEF pins with 290 shapes, every pin equal) and ``make own-grid-compare``
passes (60,296 shapes of Metal5 and TopMetal1 with their vias in the base's
power-grid database and in the final layout, none only in one).

Release runs
------------

``signoff run --release`` ran once on each configuration in the same clone and
build folder, after that configuration's record run:

- ``signoff run signoff/doline_jd.toml --release --out
  build/signoff-release-base -j 7``, from 20:15:50 UTC, 3,386 s, metered peak
  34.92 GiB, exit 1. As printed: ``SIGNOFF FAIL doline_jd (not signed off): 27
  passed; failed: size, constrained, goals; not applicable: frozen, rebuilt,
  levels, faults``. Its ``record`` check compared the figures with
  ``runs/signoff.csv`` and passed 22 of 22.
- ``signoff run signoff/doline_jd_final.toml --release --out
  build/signoff-release-final -j 7``, from 21:49:36 UTC, 4,500 s, metered peak 37.33 GiB, exit 1. As printed:
  ``SIGNOFF FAIL doline_jd-final (not signed off): 28 passed; failed: size,
  constrained, goals; not applicable: rebuilt, levels, faults``. Its
  ``record`` check passed 22 of 22.

The release bars fail while rows stand in ``signoff/pending``: the checks that
failed are those of the revisions' rows (``size``, ``constrained``,
``goals``), and no other check failed.

CI
--

``.ci/run`` with an empty HOME and ``THREADS=6`` in a clean clone of
``26efcc5`` (21:47 to 22:06 UTC, beside the final revision's record run, its
release run and its idle power) passed in 1,101 s: ``signoff-ci`` at 16.1 min
and the flow part with its early run at 18.4 min. No specification folder sat
beside that clone when its sign-off part started, so that part read ``lock``
as not applicable; the early run, which started later, compared the lock and
passed it. The files that ``make test`` reads are the same at release 1.0.

Schedule and memory
-------------------

From ``build/steps.tsv`` and ``build/resources.tsv`` of the clone
(``runs/resources.rst``). ``make release`` printed ``FAIL after 4.87 h:
signoff-base, signoff-final, base-own-checks, base-view-checks``: the two
refused sign-off steps, the base's utilization (pending ``own_utilization``)
and the base's ``fe_rst_n`` view arc (open).

.. list-table::
   :header-rows: 1

   * - Step or run
     - Start (UTC)
     - Wall
     - Metered peak (GiB)
     - Exit
   * - base-netlist / final-netlist
     - 17:04:10
     - 4.8 / 5.0 min
     - 2.09 / 3.15
     - 0 / 0
   * - base-layout
     - 17:09:00
     - 129.3 min
     - 10.89
     - 0
   * - final-layout
     - 17:09:15
     - 189.5 min
     - 11.85
     - 0
   * - signoff-base / signoff-final (refused)
     - 19:18:21 / 20:23:37
     - 1 s each
     - 0.10
     - 2 / 2
   * - base-own-checks
     - 19:18:26
     - 12.9 min
     - 5.51
     - 2 (utilization, pending)
   * - base-view-checks
     - 19:18:26
     - 2.0 min
     - 1.45
     - 2 (``fe_rst_n``, open)
   * - base-idle-power
     - 19:18:26
     - 65.1 min
     - 8.53
     - 0
   * - base record run (``signoff-full``)
     - 19:29:58
     - 45.5 min
     - 30.48
     - 0
   * - release-base
     - 20:15:50
     - 56.4 min
     - 34.92
     - 1 (SIGNOFF FAIL)
   * - pinout-compare / grid-compare / final-view-checks
     - 20:18:46
     - 0.0 / 0.1 / 3.0 min
     - 0.01 / 0.87 / 1.63
     - 0
   * - final-own-checks
     - 20:23:42
     - 19.9 min
     - 5.98
     - 0
   * - final-idle-power
     - 20:23:42
     - 92.9 min
     - 9.52
     - 0
   * - final record run (``signoff-final``)
     - 20:59:55
     - 70.2 min
     - 37.74
     - 0
   * - release-final
     - 21:49:36
     - 75.0 min
     - 37.33
     - 1 (SIGNOFF FAIL)

Each sign-off run after the first started once the run before it had printed
every check but ``rtl``, whose last ten to twenty minutes need little memory
(the machine's used memory, read by ``free`` every 30 s, fell from about 25
to 14 GB when the base's record run reached that point). The machine's used
memory read at most 44.9 GB of 47.2 GiB total, at 21:59:32 UTC, with the
final revision's release run in its first ten minutes beside the record
run's ``rtl`` check, the final idle power and the CI run; nothing was
stopped. From the start of ``make release`` to the last verdict took 6.01 h.
