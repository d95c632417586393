Main bench at the release bars
==============================

``signoff run signoff/doline_jd.toml --only design,bench,coverage,mutants --out
build/signoff-function -j 4`` ran on the bench, design and configuration files
of commit ``89c7f55`` (RTL of ``88c1cc2``).
``scripts/run_bench.sh``, which builds the bench with assertions and runs it
from a random initial state, passed all twelve runs on the same files, and
``make final-bench ECO_THREADS=4`` passed them on the final revision (latency
77,851 cycles). The sign-off run took 15 min 49 s::

    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  bench        17 of 17 items passed, 240 s
            note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 948 s
    SIGNOFF PARTIAL doline_jd (not signed off): 4 passed

Cause
-----

Run ``r08`` caught 28 of 30 mutants over all modules and 15 of 20 in control
logic with both benches, but a release counts only the design's own bench.
That bench alone caught 60% of the control draw (12 of 20) against the bar of
70% (14 of 20). Three control mutants and one of the other draw were caught
only by the directed bench, which was a second bench of the same top.

Fix
---

The directed bench's eight tests now run in the main bench on its own drivers,
monitors and scoreboard, with every check that the directed bench made. The
design check allows twelve runs, so a run can name several tests, and each
directed test shares a run with a main test under the directed test's seed.
This is the reason for the change of the bench plusargs in ``design.json``
under the RTL freeze. The extra bench and its entry in the sign-off
configuration are removed.

The directed bench's latency limit of 78,000 cycles now holds in every test.
It catches two control mutants in the first slot of the edges test, which no
test caught before in the main bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r08`` (both benches)
     - ``r08`` (main bench alone)
     - ``r16`` (main bench alone)
   * - Mutants, all modules (bar 26 of 30)
     - 28 of 30
     - 27 of 30 (90.0%)
     - 28 of 30 (93.3%)
   * - Mutants, control logic (bar 14 of 20)
     - 15 of 20
     - 12 of 20 (60.0%)
     - 15 of 20 (75.0%)
   * - Coverage, lines
     - 99.45%
     - 99.1%
     - 99.45%
   * - Coverage, branches
     - 97.17%
     - 96.8%
     - 97.17%

Open
----

The runs take 58 s together in the sign-off run, and 43.8 s when repeated one
by one, over the 40 s that sign-off asks for. The run ``resets,
release_meets_event`` alone takes 9.3 s.

The survivors are those of run ``r08``. Three of them were written by hand
into a copy of the RTL and the workload test was run with every output port
printed at each change. ``since_final`` and ``hold_word`` changed no port
value, and ``started`` made each slot 184 cycles faster with the same
symbols. No check was added, because the specification bounds the latency only
from above and fixes no other behaviour that they change.
