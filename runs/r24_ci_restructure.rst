CI beside the sign-off subset, stopped at global placement
==========================================================

In run ``r21`` CI took 67 minutes, with its steps one after another: the sign-off
subset first, then the flow through resize and detailed placement, two
constraint sessions, a floorplan check of 7 minutes, the broken-input runs of
both checks (9 minutes) and ``signoff run --early``. None of the checks needs
resize or detailed placement, and the sign-off subset needs nothing from the
flow.

Changes
-------

``make test`` now starts the sign-off subset and the CI flow side by side
(``scripts/ci_parts.sh``). Each writes its own log in ``build/ci``, each is
reported as it ends, and CI fails when either fails, with the last 40 lines
of the failing log. The two parts share ``THREADS``: the sign-off subset
gets ``-j`` of three eighths of it and the flow the rest, because global
placement is the longest step.

The CI flow stops at ``5_2_scan_chains``, the stitched chains on the globally
placed design. From there three jobs run side by side: one OpenROAD session
that reads the database once for the floorplan and scan check and the
``func`` constraint check (``flow/scripts/check_placed.tcl``), a second
session for the ``shift`` constraints, and ``signoff run --early`` on the same
database. The ``shift`` mode needs its own session because ``read_sdc`` adds
to the constraints already read, and the modes of this OpenSTA could not be
switched in one session with the flow's corners.

The floorplan check took 4.7 minutes on its own. Almost all of it was the
chain trace, which scanned every pin of a flop's clock net once for each
flop. The trace now keeps the clock port that it found for each net. It
prints the same chain lines as before, and the session with both checks took
32 s in the measured run.

Two items of the check treat a globally placed design differently, when
``CHECK_PLACEMENT=global`` is set:

- Cells overlapping a keep-out are counted and printed, not judged. Global
  placement left 1,815 such cells, and detailed placement moves each onto a
  row, which the row item keeps out of every keep-out.
- The buffers that timing-driven placement inserts have no supply connection
  until the resize stage runs ``global_connect``. The check runs it in memory
  first (39,118 pins) and then fails on any supply pin that no rule covers.

The broken-input runs left CI for ``make test-flow-checks``. Besides the
wrong targets and the unmatched port, it now holds a placed design with an
illegal macro, an open SRAM array supply and a cut chain
(``tests/cases/flow/broken_layout.tcl``), and constraints with the bus clock
left undefined (``tests/cases/flow/missing_clock.sdc``).

Measurement
-----------

``.ci/run`` ran with an empty ``HOME`` in a clean clone of commit
``7af7824`` with ``THREADS=6`` (sign-off subset ``-j 2``, flow 4 threads)
under ``nice -n 10``, and passed in 25.7 minutes. The machine was not idle:
other flows (an ECO route of the base and a global placement of the final
revision) ran at the same time, and the one-minute load average stayed
between 10.2 and 18.2 on 15 cores, 15 on average.

.. list-table::
   :header-rows: 1

   * - Step
     - ``r21``, minutes
     - ``r24``, minutes
   * - Sign-off subset (lock, design, bench, coverage, mutants)
     - 10 (``-j 8``), before the flow
     - 23.1 (``-j 2``, mutants 1,386 s), beside the flow
   * - Synthesis
     - 5
     - 2.8
   * - Floorplan, scan replacement, power grid
     - 1
     - 1.7
   * - Global placement
     - 26 (8 threads)
     - 17.3 (4 threads)
   * - Scan chains
     - 8, with resize, detailed placement and two constraint sessions
     - 1.9
   * - Floorplan, scan and ``func`` constraint check, one session
     - 7 (floorplan check alone)
     - 0.5
   * - ``shift`` constraint check, beside it
     - in the 8 above
     - 0.2
   * - ``signoff run --early``, beside them
     - 6
     - 1.8
   * - Broken-input runs
     - 9
     - not in CI (0.9 in ``make test-flow-checks``)
   * - Total
     - 67
     - 25.7

The lines of the run::

    ci: signoff-ci passed at 23.1 min
      PASS  mutants      2 of 2 items passed, 1386 s
    ci: ci-flow passed at 25.7 min
      check_floorplan: 58 passed, 0 failed
      constraints: func mode is fully constrained
      constraints: shift mode is fully constrained
      PASS  constrained  19 of 19 items passed, 107 s

The sign-off subset passed design, bench, coverage (lines 99.41%, branches
97.41%) and mutants (26 of 30, 17 of 20). Lock was not applicable in the
clone, which has no lock folder beside it. The check passes 58 items where it
passed 59 on a detailed placement, because the cells' keep-out item waits for
legalization. Global placement gave the same cell area as the base's build
(2,782,283.58 um2, +6.21% from its timing-driven repair).

Global placement holds CI over 20 minutes. A scratch run of the same
``global_placement`` on the same ``4_pdn`` database without
``-timing_driven`` finished in 64 s on 4 threads under the same load, so
about 16 of the 17.3 minutes are the two timing-driven repair rounds. After
chain stitching, that placement passed the CI checks and the early sign-off
as well (58 items passed, 1,809 cells over a keep-out before legalization, no
open supply pin because no buffer was inserted).

A trial clone of ``e872e5c`` then ran ``make test THREADS=6`` with an empty
``HOME`` and two edits that are not committed: ``global_place.tcl`` leaves
out ``-timing_driven`` when ``PLACE_TIMING_DRIVEN=0``, and CI sets it. The
threads were split the other way (sign-off subset ``-j 4``, flow 2
threads), because the sign-off subset is then the longer part. It passed in
14.6 minutes, with the one-minute load average between 8.8 and 20.3 on 15
cores (14.7 on average).

.. list-table::
   :header-rows: 1

   * - Step of the trial
     - Minutes
   * - Sign-off subset (``-j 4``, mutants 872 s)
     - 14.6
   * - Synthesis
     - 3.5
   * - Floorplan, scan replacement, power grid
     - 2.7
   * - Global placement without the timing-driven rounds (2 threads)
     - 1.5
   * - Scan chains
     - 2.1
   * - Checks and ``signoff run --early``, side by side
     - 3.7
   * - Flow in all
     - 13.5
   * - Total
     - 14.6

The switch was not adopted. A change to ``global_place.tcl`` changes the
stamp of the base's global placement, so the next build of the layout of
record reruns every stage from there, although the commands of the base stay
the same. The CI placement would also no longer be the base's, and CI would
not see a fault in the timing-driven rounds. An environment switch is not in
the stamp either, so it would have to enter the stamp before it could be
used in a shared build folder.

Broken inputs
-------------

``make test-flow-checks`` at ``3e7de75``, on the database of this run, failed
each case as it must, in 56 s::

    test-flow-checks: floorplan check with wrong targets
    check_floorplan: FAIL maximum routing layer TopMetal1 is at most Metal5
    check_floorplan: FAIL core_clk has 5 chains (6)
    check_floorplan: FAIL final revision at 38.8% within 1.0 points of 54.0%
    check_floorplan: FAIL this netlist at 47.7%, at most the final revision
    test-flow-checks: floorplan check on an illegal macro, an open supply and a broken chain
    check_floorplan: FAIL u_burst1.u_macro is inside the core, on the grid and fixed
    check_floorplan: FAIL every supply pin is on a supply net (9 unconnected)
    check_floorplan: FAIL every chain runs from scan_in to scan_out in one clock domain, ending on no synchronizer first stage
    check_floorplan: FAIL every scan flop is on a chain (3474 left out)
    test-flow-checks: constraint check on a port that the design does not have
    constraints: FAIL Error: unmatched_port.sdc, 3 constraints: get_ports tap_valid_in matches nothing
    test-flow-checks: constraint check with the bus clock left undefined
    Warning: There are 896 unconstrained endpoints.
    Warning: There are 380 unclocked register/latch pins.
    constraints: FAIL check_setup found problems in func mode
    test-flow-checks: every check fails on its broken cases

The combined session also exits with 1 when both parts fail (the wrong
targets with the missing clock), and names both failures.

Not run
-------

CI was not measured at ``THREADS=8`` or on an idle machine. The trial ran
``make test`` directly, without the package and tool checks of ``.ci/run``.
The 5_4 database of the base's build still passes the floorplan check in its
detailed-placement form (59 of 59 in 17 s), but resize, detailed placement
and their stage reports are no longer part of CI, so CI gives no slack
figure.
