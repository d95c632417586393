Both revisions from a clean clone with make signoff
===================================================

``make signoff`` ran once in a clean clone of commit ``19836ee`` with an
empty build folder under ``/var/cache``, from 10:59:45 UTC on 2026-12-27: both
revisions' flows side by side (base at 8 threads, final revision at 6), then
each revision's whole sign-off run with ``--record`` (7 threads), the own
checks, the view checks, the pinout and grid comparisons and the idle power,
each step started by ``scripts/schedule/run_steps.py`` once what it needs had
passed and its memory figure fitted. The folder beside the clone held a link
to the specification's locked limits, so that the sign-off runs' ``lock``
check compared them; the repository does not name that folder.

The run's commit differs from that of ``r35`` in one flow rule and in the
schedule's figures (commit ``19836ee``):

- An ECO round's clock split keeps every SRAM clock pin on the driver and
  moves only register loads to the new branches. On the final revision of
  ``r35`` the second round's slow-leaf split had moved ``u_burst1``'s macro
  clock behind a new buffer, 0.304 ns later, and the bank's read path missed
  setup by 0.042 ns. The changed procedure was run on a case of three flops
  and one SRAM on one clock net, where the SRAM's clock pin stayed on the
  driver and the flops went to two new buffers.
- The sign-off runs' memory figures are the measured 31.66 GiB of ``r35``
  without the 1.1 margin, since the meter sums resident memory with shared
  pages counted once for each process; with them the base's run starts beside
  the final revision's layout (12 GiB) instead of after it. The plan printed
  at the start: final revision's sign-off run ending 6.0 h after the start,
  its idle power 7.5 h after it.

Flows
-----

From ``build/flow/logs/resources.tsv`` and ``build/eco/layout/logs/resources.tsv``
of the run (``runs/resources.rst``). The stages before the ECO rounds repeat
``r35`` at the same thread counts: the base read -0.146 ns after the trees,
-0.372 ns at global route and -0.687 ns after detailed routing, the final
revision -1.446 ns after the trees and -0.787 ns after detailed routing, as in
``r35``. The first ECO round split no SRAM clock feed in either revision and
gave the same figures as in ``r35``; the second is where the changed rule
acted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base, slow setup / fast hold (ns)
     - Final, slow setup / fast hold (ns)
   * - detailed route (``7_2_route``)
     - -0.687 (TNS -8.0) / -0.029
     - -0.787 (TNS -39.3) / -0.083
   * - ECO round 1 (``8_1_eco``)
     - +0.027 / 0.037
     - -0.021 (TNS -0.1) / -0.065
   * - ECO round 2 (``final``)
     - +0.028 / 0.055
     - +0.054 / 0.038

In its second round the base split three ``sram_clock`` feeds, each of one
burst read register and one macro, and the final revision eight: the register
went behind a new buffer of the driver's size and the macro's clock pin stayed
on the driver. The base's second round also delayed 81 SRAM inputs for hold
(140 new or resized cells, 298 nets routed again); the final revision's put 3
late clock buffers, buffered 1 SRAM input for slew and delayed 93 for hold
(223 new or resized cells, 471 nets routed again). Neither round left a
router violation.

.. list-table::
   :header-rows: 1

   * - Revision
     - Global place
     - Global route
     - Detailed route (peak)
     - ECO rounds (peak)
     - Synthesis to views
   * - base, 8 threads
     - 35.2 min
     - 12.7 min
     - 26.2 min (7.32 GiB)
     - 27.3 and 22.8 min (10.93 GiB)
     - 2 h 34 min
   * - final, 6 threads
     - 45.6 min
     - 22.4 min
     - 41.4 min (7.89 GiB)
     - 38.6 and 33.5 min (11.90 GiB)
     - 3 h 39 min

The stages ran faster than in ``r35`` (base global placement 42.3 min, final
detailed route 56.2 min there), where other jobs shared the machine.

Sign-off of the base
--------------------

``signoff run signoff/doline_jd.toml --record --out build/signoff-full -j 7``
started at 13:33:37 UTC, when the base's layout had passed, beside the final
revision's first ECO round, and ended after 2,812 s at a metered peak of
30.89 GiB: **SIGNOFF OPEN**, 26 checks pass, ``size``, ``constrained`` and
``goals`` open on their pending rows (``doline_jd:size``,
``doline_jd:constrained:crossings/shift``, ``doline_jd:goals:bench_slot_cycles``);
``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable.
Its figures:

- slack 39 of 39 items: setup +0.007 ns in ``func`` at the slow corner, +0.668
  ns in ``shift``; hold +0.057 ns at the fast corner in both modes;
- rtl 6 of 6 (2,785 s, the longest check), gatesim 24 of 24, equiv 6 of 6;
- drc 3 of 3, lvs 14 of 14, antenna, routing (0 router violations), clocks 22
  of 22 (clock slew 112.4 ps), electrical 19 of 19, exceptions, sdc 24 of 24;
- power 119.60 mW at the workload (clock 42.49 mW), IR drop 0.075% (0.905 mV);
- 120,931 logic cells, 21,463 registers, 168,528 placed cells,
  2,753,655 um2 of standard cells, 8.57 m of wire.

The sign-off slack and hold are those of ``r35`` to the picosecond, since the
base's worst paths do not pass the three feeds that the second round split
otherwise than in ``r35``; the power differs by 0.03 mW.

Own checks, views and comparisons of the base
----------------------------------------------

``make own-layout-checks`` (step ``base-own-checks``, 797 s, 5.51 GiB) exits
non-zero on the one pending item: scan shift through all 8 chains, four-state,
clock slew at every corner and mode and TopMetal2 pass; utilization reads
47.40% against 50% +- 2 (pending ``own_utilization``). The pinout comparison
passes (208 pins in each revision's pin order, 210 LEF pins with 290 shapes,
outline 3,082.3 x 2,054.9 um, every pin equal).

The view checks (step ``base-view-checks``) pass the abstract and the fast
model (largest difference 0.009 ns) and fail the slow model on one arc, as in
``r35``: ``fe_rst_n`` setup, model 0.926 ns against layout 0.989 ns. The
cause, read on the base's database with the flow's slow parasitics in a
session of one corner (``report_checks`` from ``fe_rst_n`` with the check's
clocks): with an ideal input the layout reads 0.7637 ns, the model's single
value (0.76369 ns). The port drives 133 fF, the wire to its first buffer
(``wire64992``, placed by the repair away from the pin). With the check's
``sg13g2_buf_4`` driver the routed net takes the driver 0.186 ns, about 24 ps
more than the lumped 133.2 fF of the model (0.926 - 0.764 = 0.162 ns), and its
0.224 ns transition makes the first buffer 36 ps slower (0.231 against 0.195
ns), which a single-value check cannot carry. A buffer at the pin would leave
the port a few fF; the flow does not place one. The item stays open. The
integration notes give the allowance.

Clock trees of the base
-----------------------

``make clock-report`` on the base sign-off run's parasitics (``slow`` and
``fast`` SPEF of ``build/signoff-full/parasitics``), one session a mode and
corner, passes: ``core_clk`` 20,830 registers at 2.819 / 3.161 / 3.543 ns
(min / mean / max, skew 0.725 ns) slow and 1.235 / 1.373 / 1.549 ns (skew
0.314 ns) fast, its 9 SRAM clock pins at 2.165 to 2.414 ns slow; ``fe_clk``
253 registers, skew 0.548 ns slow and 0.297 ns fast; ``bus_clk`` 380
registers, skew 0.141 ns slow and 0.075 ns fast; ``shift`` gives the same
figures as ``func``.

Final revision: own checks, views, comparisons and clock trees
--------------------------------------------------------------

``make final-own-checks`` (step ``final-own-checks``, 953 s, 6.00 GiB) passes
all five: scan shift through all 8 chains (24,299 flops), four-state,
utilization 54.91% (target 54% within 1 point), clock slew at every corner
and mode, TopMetal2. Its view checks pass (largest model difference 0.028 ns
slow, 0.007 ns fast; the abstract equal to the database). The grid comparison
passes (60,296 shapes of Metal5 and TopMetal1 with their vias in the base's
power-grid database and in the final layout, none only in one).

``make clock-report`` on the final sign-off run's parasitics passes:
``core_clk`` 23,666 registers at 2.979 / 3.254 / 3.869 ns (skew 0.890 ns)
slow and 1.295 / 1.424 / 1.746 ns (skew 0.451 ns) fast, its SRAM clock pins at
2.358 to 2.538 ns slow; ``fe_clk`` skew 0.456 ns slow and 0.283 ns fast;
``bus_clk`` skew 0.101 ns slow and 0.047 ns fast.

Sign-off of the final revision
------------------------------

The flow's report after the second ECO round read setup +0.054 ns and hold
+0.038 ns fast. A pending row under which nothing fails fails the ``design``
check (seen on a copy with a test row), so before the final revision's whole
run started the setup row ``doline_jd-final:slack:setup/func/slow_1p08V_125C``
was dropped (commit ``21ffdf5``, pulled into the clone; it changes no input of
the flows, which stayed at ``19836ee``'s content).

``signoff run signoff/doline_jd_final.toml --record --out build/signoff-final -j 7``
started at 14:38:38 UTC, when the final revision's layout had passed, and
ended after 3,257 s at a metered peak of 42.44 GiB: **SIGNOFF OPEN**, 27
checks pass (``frozen`` among them), ``size``, ``constrained`` and ``goals``
open on their pending rows (``doline_jd-final:size``,
``doline_jd-final:constrained:crossings/shift``,
``doline_jd-final:goals:bench_slot_cycles``); ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable. Its figures:

- slack 39 of 39 items: setup +0.059 ns in ``func`` at the slow corner, +0.527
  ns in ``shift``; hold +0.020 ns at the fast corner in both modes;
- rtl 6 of 6 (3,211 s), gatesim 24 of 24, equiv 6 of 6;
- drc 3 of 3, lvs 14 of 14, antenna, routing (0 router violations), clocks 22
  of 22 (clock slew 140.9 ps), electrical 19 of 19, exceptions, sdc 24 of 24,
  frozen 8 of 8;
- power 131.97 mW at the workload (clock 49.03 mW), IR drop 0.047% (0.566 mV);
- 141,811 logic cells, 24,299 registers, 196,380 placed cells,
  3,192,506 um2 of standard cells, 9.98 m of wire; mutants 86.7%, control
  75%.

The setup miss of ``r35`` at ``u_burst1``'s read path is gone: the worst
setup endpoint of the flow's report is ``u_burst2.read_data[21]`` at
+0.05 ns.

Idle power
----------

``make own-idle-power`` (step ``base-idle-power``, 4,165 s, metered peak
8.53 GiB against the schedule's estimate of 6.5 GiB) passes on the base:
standard cells with the clock tree draw 13.74 mW in the idle window against
103.60 mW at the workload, 13.26% against the limit of 15% (macros left out:
1.96 mW and 0.006 mW). The final revision's step started at 15:33 UTC, after
its sign-off run had freed memory.

Schedule and memory
-------------------

From ``build/steps.tsv`` (``runs/resources.rst``):

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall
     - Metered peak (GiB)
     - Exit
   * - base-netlist / final-netlist
     - 10:59:46
     - 6.2 / 6.7 min
     - 2.09 / 3.14
     - 0 / 0
   * - base-layout
     - 11:05:56
     - 147.6 min
     - 10.93
     - 0
   * - final-layout
     - 11:06:31
     - 212.1 min
     - 11.90
     - 0
   * - signoff-base
     - 13:33:37
     - 46.9 min
     - 30.91
     - 0
   * - base-own-checks
     - 14:20:32
     - 13.3 min
     - 5.51
     - 2 (utilization, pending)
   * - base-view-checks
     - 14:20:32
     - 2.3 min
     - 1.45
     - 2 (``fe_rst_n``, open)
   * - base-idle-power
     - 14:20:32
     - 69.4 min
     - 8.53
     - 0
   * - signoff-final
     - 14:38:38
     - 54.3 min
     - 42.44
     - 0
   * - final-own-checks
     - 14:38:38
     - 15.9 min
     - 6.00
     - 0
   * - pinout-compare / final-view-checks / grid-compare
     - 14:38 to 14:57
     - 0.0 / 2.6 / 0.1 min
     - 0.02 / 1.63 / 0.87
     - 0

Both record runs had ended 4.55 h after the start, against the plan's 6.0 h,
with no other work on the machine (see Flows for the stages that ran faster
than in ``r35``). The final revision's sign-off run metered 42.44 GiB against
the base's 30.91 GiB; the machine's used memory (``free``, every 30 s) read at
most 43.7 GB of 48.3 GB, at 15:06 UTC, with that run beside the base's idle
power. A ``make signoff`` in the same build folder schedules from these rows
with the margin of 1.1, so the final revision's run (46.7 GiB) starts with
nothing beside it; a clean clone has no rows and schedules from the estimates
in ``scripts/schedule/signoff_steps.toml``, which now take these figures (the
final revision's sign-off run at 42.5 GiB, the idle power at 8.6 GiB).

Release runs
------------

Once both record runs had ended, ``signoff run --release`` ran on each
configuration in the same clone and build folder, one after the other, since
two sign-off runs do not fit in memory side by side:

- ``signoff run signoff/doline_jd.toml --release --out build/signoff-release-base -j 7``,
  15:33 to 16:21 UTC, 2,958 s, metered peak 36.94 GiB, exit 1. As printed:
  ``SIGNOFF FAIL doline_jd (not signed off): 27 passed; failed: size,
  constrained, goals; not applicable: frozen, rebuilt, levels, faults``. The
  release bars fail while rows stand in ``signoff/pending``: the three failed
  checks are those of the base's rows. Its ``record`` check compared the
  figures with ``runs/signoff.csv`` and passed 22 of 22.
- ``signoff run signoff/doline_jd_final.toml --release --out build/signoff-release-final -j 7``
  started at 16:21 UTC and had not ended when this record was written.

Not ended at the time of writing
--------------------------------

The final revision's idle power (step ``final-idle-power``, in its workload
simulation at 16:42 UTC, slower than the base's beside the release runs and
CI) and the final revision's release run. ``make signoff`` itself was still
running its last step, so its summary line is not recorded here. Neither
figure is quoted as a result.
