CI with the lane guides, placed without timing
==============================================

The lane guides of run ``r27`` make the global placement stage two passes, a
guided pass without timing and the free timing-driven pass. The stage took
36 min 44 s at 4 threads in ``r27``, against 17.3 minutes for the unguided
stage in CI (``r24``), so CI with the guides would have been expected to take
about 45 minutes. That figure is an estimate and was not measured.

None of the checks in CI reads slack. The floorplan and scan check, the two
constraint checks and ``signoff run --early`` judge unconstrained endpoints,
constraints that match nothing, macros, supplies, chains and the floorplan
targets, and ``r24`` showed a trial without the timing-driven rounds passing
all of them.

Change
------

``flow/scripts/global_place.tcl`` reads ``GLOBAL_PLACE_TIMING``. At its
default of 1 the stage runs exactly the commands of ``r27``. At 0 the guided
pass is the same, and the free pass runs ``global_placement -skip_initial_place``
without ``-timing_driven``. Any other value stops the stage with an error.
``make test`` sets 0 for the flow part only.

The guides stay in the CI placement. The whole stage took 1.8 minutes at 2
threads in the run below, so leaving out the guided pass would save less than
a minute, and keeping it means that CI still runs ``lane_guides.tcl``, which
stops the stage when it finds fewer than four or more than six lanes or
when the guides do not fit between the macros.

``flow/flow.mk`` writes the value to ``stamps/5_1_global_place.mode`` in the
build folder on every run and hashes that file into the stage stamp, so one
build folder can never hand a placement made one way to a make run that asks
for the other. In the clean clone below, after CI had placed with 0::

    GLOBAL_PLACE_TIMING=0:
    GLOBAL_PLACE_TIMING=1:
    stamp: 5_1_global_place inputs changed
    stamp: 5_2_scan_chains inputs changed
    GLOBAL_PLACE_TIMING=0:
    stamp: 5_1_global_place inputs changed
    stamp: 5_2_scan_chains inputs changed

The first line shows that the stamp is kept when the value is unchanged. The
second switch back to 0 also rewrites the stamp, which leaves it newer than the
database, so a folder that has been stamped for the other mode is placed again
even when the value returns. This costs a rerun but never reuses a wrong
database.

The CI threads are split the other way. With the timing-driven rounds gone,
the sign-off subset is the longer part, so it now gets two thirds of
``THREADS`` (``-j 4`` of 6) and the flow the rest (2 threads).

Measurement
-----------

``.ci/run`` ran with an empty ``HOME`` in a clean clone of commit ``ea4b00a``
with ``THREADS=6`` under ``nice -n 10`` and passed in 13.0 minutes (783 s
from start to end). The machine was not idle. The one-minute load average,
read every 30 s, stayed between 6.9 and 18.3 on 15 cores, 14.2 on average.
Step times are read from the times of the build folder's databases and logs.

.. list-table::
   :header-rows: 1

   * - Step
     - ``r24``, minutes
     - ``r24`` trial, minutes
     - This run, minutes
   * - Sign-off subset (lock, design, bench, coverage, mutants)
     - 23.1 (``-j 2``)
     - 14.6 (``-j 4``)
     - 13.0 (``-j 4``, bench 215 s, coverage 220 s, mutants 781 s)
   * - Synthesis
     - 2.8
     - 3.5
     - 3.0
   * - Floorplan, scan replacement, power grid
     - 1.7
     - 2.7
     - 2.1
   * - Global placement
     - 17.3 (timing-driven, no guides, 4 threads)
     - 1.5 (no guides, 2 threads)
     - 1.8 (guided pass and free pass, 2 threads)
   * - Scan chains
     - 1.9
     - 2.1
     - 2.0
   * - Floorplan, scan and ``func`` constraint check, one session
     - 0.5
     - in the 3.7 below
     - 0.5
   * - ``shift`` constraint check, beside it
     - 0.2
     - in the 3.7 below
     - 0.2
   * - ``signoff run --early``, beside them
     - 1.8
     - 3.7 for the three
     - 2.9 (items 170 s)
   * - Flow in all
     - 25.7
     - 13.5
     - 11.7
   * - Total
     - 25.7
     - 14.6
     - 13.0

The lines of the run::

    ci: ci-flow passed at 11.7 min
      constraints: shift mode is fully constrained
      check_floorplan: 58 passed, 0 failed
      constraints: func mode is fully constrained
      PASS  constrained  19 of 19 items passed, 170 s
      PASS  exceptions   3 of 3 items passed, 170 s
      PASS  sdc          24 of 24 items passed, 171 s
    ci: signoff-ci passed at 13.0 min
      PASS  design       14 of 14 items passed, 2 s
      PASS  bench        17 of 17 items passed, 215 s
      PASS  coverage     3 of 3 items passed, 220 s
      PASS  mutants      2 of 2 items passed, 781 s

Coverage reads 99.41% of lines and 97.41% of branches, and mutants 26 of 30
and 17 of 20 in control, as in ``r24``. Lock was not applicable in the clone.
The guides were built as in ``r27`` (five lanes, 51% to 55% filled), and
the stage placed 2,619,684.63 um2 of cells with no buffer added::

    global_place: placing without the timing-driven rounds
    [INFO GPL-1014] Final placement area: 2619684.63 (+0.00%)
    check_floorplan: 1800 globally placed cells overlap a keep-out, which legalization clears, so the row item stands for the keep-outs
    check_floorplan: global_connect given 0 open supply pins of the globally placed design

The sign-off subset now holds CI. Its mutant runs alone took 781 s of the 13.0
minutes, and the flow part ended 1.3 minutes before it.

Broken inputs
-------------

``make test-flow-checks GLOBAL_PLACE_TIMING=0`` reused the CI database in the
same clone without placing again and failed each case as it must, in 50 s.
Some of its lines::

    check_floorplan: FAIL u_burst1.u_macro is inside the core, on the grid and fixed
    check_floorplan: FAIL every supply pin is on a supply net (9 unconnected)
    check_floorplan: FAIL every scan flop is on a chain (3474 left out)
    constraints: FAIL Error: unmatched_port.sdc, 3 constraints: get_ports tap_valid_in matches nothing
    constraints: FAIL check_setup found problems in func mode
    test-flow-checks: every check fails on its broken cases

Without the setting, ``make test-flow-checks`` builds and checks the
timing-driven placement, which takes the full stage time.

What CI leaves out
------------------

CI no longer runs the timing-driven rounds of global placement, so a fault in
them is found only by ``make place`` or ``make signoff``. The stop of the
resizer inside the guides in ``r27`` (``RSZ-2008``) is such a fault. CI
gives no slack and no repair area, as before.

Not run
-------

The default mode was not run again through make after this change. Its
commands are the ones that ``r27`` ran, and the 37-minute stage was not
repeated. CI was not measured at ``THREADS=8`` or on an idle machine. The
error for a value other than 0 or 1 was tried only on the script's choice of
command, in ``tclsh`` with ``global_placement`` replaced by a stub.
