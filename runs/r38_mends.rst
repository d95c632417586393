Three RTL mends: a rebuild of both revisions from a clean clone
===============================================================

Run ``r38`` rebuilt both revisions in a clean clone with an empty build folder
under ``/var/cache``, after three RTL faults were mended: a disable that meets
a complete slot's event lost that slot's bank pair (``jd_slot_control``), the
midamble edge chips used 512 instead of 503 (``jd_pkg``), and a core or
front-end reset lost status events on their way to the kept counters
(``jd_ingest``, ``jd_core_port``, ``doline_jd``). The final revision's patch
touches none of these files and applies to the mended RTL with no fuzz.

The run did not reach sign-off for the base revision, and the final
revision's sign-off run failed on setup slack alone. Both revisions are
therefore not signed off at the mended RTL.

Tests of the mends
------------------

Each test was run on the RTL before ``3ac8bf2`` (a work tree of ``25885f4``)
and on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - RTL before the mend
     - Mended RTL
   * - Bank pair lost on a disable
     - ``periphery_slot_control_tb`` (``make periphery-bench``)
     - fails, 6 errors: a disable in the cycle of slot B's event releases
       pair 0 only; an event meeting the second flush, and one meeting the
       flush after a finished slot, lose their release
     - passes
   * - Midamble edge at 512
     - locked top-level testbench on the synced cases
     - fails 11 of 12 runs (``BENCH FAIL workload: 20 errors`` and the like;
       ``idle`` passes)
     - passes 12 of 12, 66,128 cycles a slot; ``make cases-check`` passes
   * - Status counts across a partner reset
     - partner reset sweeps of ``periphery_top_tb``
     - fails, 53 errors: ``SLOTS_DONE`` misses at 1 to 20 cycles after the
       done pulse for both resets, ``SLOTS_DROPPED`` and ``FRAME_ERROR`` at 8,
       16 and 24 cycles after the mark, ``SLOTS_UNASSIGNED`` at 26 cycles
       after ``core_rst_n``
     - passes, 2,190 checks

The final revision's top-level bench (``make final-bench``) passes 12 of 12
runs at 66,506 cycles a slot.

Review of the status path
-------------------------

The status path change had two reviews from the requirements, the chapter
Interface and the RTL (design review cases 27 to 30). The first found that
the status registers sampled core logic that a partner reset clears at any
moment, so a reset near a clock edge could count an event twice. It was shown
in a scratch copy of ``jd_core_port`` with 0.1 ns of skew between the loads of
``send``, since a zero-delay simulation cannot show it. Commit ``4613d1a``
takes the five core sources through a core-reset register and a two-flop
stage on the status reset. The second review found three faults of low
severity, whose loss windows the chapter Interface now gives (a tap error two
cycles, a drop one ``fe_clk`` cycle before the reset), and a reset-domain
crossing into the ingest's event delay stage that is left in the RTL. The
first layout start of ``r38`` (at ``3ac8bf2``, 21:00 UTC) was stopped at
global placement when the first review reported, and the run started again
from ``4613d1a`` at 21:42 UTC.

Flows
-----

``make signoff`` in a clean clone of ``4613d1a`` (the clone later moved to
``60b59e2``), base at 8 threads, final revision at 6.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner setup WNS / fast hold WNS (ns)
     - Base
     - Final
   * - clock trees
     - -0.025 / +0.030
     - -1.027 / +0.030
   * - global route
     - -0.242 / -0.029
     - -0.920 / -0.069
   * - detailed route
     - -0.048 / -0.008
     - -0.724 / -0.023 (slow)
   * - first ECO round
     - +0.027 / -0.021
     - -0.425 / +0.093 (slow)
   * - second ECO round, final report
     - crashed (below)
     - -0.214 / +0.039

The base's first ECO round stopped at its third weak driver (``Error:
eco_round.tcl, 433 invalid command name "NULL"``): the round looked the
driver's pin up by its name with the backslashes removed, found none, and went
on with ``NULL``. Commit ``60b59e2`` takes the pin from the timer instead. The
stage was made again from the routed database in the same clone, and the
first round then passed. The second round crashed inside OpenROAD on the
base's database (``Signal 11 received``, in
``est::EstimateParasitics::computeAverageCutResistance`` under
``estimate_parasitic_net``, right after ``eco_round: 4457 clock nets``), so
the base has no final database, GDS or views in this run. It was not tried
again, since the final revision's sign-off run needed the machine's memory.

The final revision's layout passed from the floorplan to its views in
13,630 s at a peak of 11.94 GiB, with its ECO rounds on the fixed script.
Its final report reads -0.214 ns of setup slack at the slow corner (TNS
-0.6 ns), and sign-off read -0.231 ns. In ``r37`` the same flow ended at +0.054 ns. Its SRAM clock pins lead
the ``core_clk`` registers' mean insertion delay (3.208 ns) by 0.696 to
0.956 ns at the slow corner, against the set lead of 0.8 ns.

Sign-off
--------

``make final-signoff-run SIGNOFF_THREADS=12`` ran from 01:50 UTC on the
final revision's layout, alone on the machine. As printed: ``SIGNOFF FAIL doline_jd-final (not signed off): 28 passed; failed: slack; open: goals; not applicable: rebuilt, levels, faults, record``.
``slack`` passed 38 of 39 items: setup -0.231 ns in ``func`` at the slow
corner, +0.716 ns in ``shift``, hold +0.029 ns at the fast corner. Every
other check passed, among them ``size``, ``crossings`` 10 of 10,
``constrained`` 19 of 19, ``frozen`` 8 of 8, ``rtl`` 6 of 6, ``gatesim``,
``equiv``, ``drc`` 3 of 3, ``lvs`` 14 of 14, ``clocks`` 22 of 22 and ``ir``.
Power at the workload reads 131.70 mW. The run wrote its figures to the
clone's ``runs/signoff.csv``, which is not copied here, since the base has no
run of its own to go beside them. The base's sign-off run was not made.

CI
--

``.ci/run`` with an empty HOME and ``THREADS=6`` in a clean clone of
``4613d1a`` passed in 12.8 min: ``signoff-ci`` (design, bench 17 of 17,
coverage 3 of 3, mutants 86.7% with 85% in control) and the flow part with
its early run (``constrained`` 19 of 19, now with the shift bound on
``scan_en``). The clone had no specification folder beside it, so ``lock``
read as not applicable. The commits after ``4613d1a`` change documents, the
pending list, this record and one ECO script, which CI does not run.

Not run
-------

The base's second ECO round, GDS, views and sign-off; both revisions' own
checks, idle power, view checks, pinout and grid comparisons, and clock
reports. The figures of those in the README stay those of ``r37``, which
were made on the RTL before the mends.
