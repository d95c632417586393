Both revisions rebuilt from one commit
======================================

Both revisions were built again from synthesis with the changes of this
series: register arrays mapped word by word in synthesis (run ``r31``), the
register after the burst bank select, one scale-select register a lane and the
factor job's declaration order (RTL of commit ``ca406e5``), ``scan_en`` timed
in shift (run ``r32``), the lane guides of run ``r27`` in global placement,
and the ECO stages of run ``r30`` cut to two rounds.

Commits and order
-----------------

The flows started at commit ``ca406e5`` at 22:33 UTC: the base from synthesis
to its power grid with 8 threads beside the final revision's synthesis with 4,
then the base to its detailed route with 8 threads beside the final revision
with 6, from the base's power-grid database. The ECO stages, the GDS and the
views ran from commit ``9be24f4`` on the routed databases. The commits in
between changed only the ECO stages' scripts and rules (``flow/flow.mk``
stamp lines of ``8_1_eco`` and ``final``), pending rows and records, so the
stamps of every earlier stage stayed valid and ``make`` at the later commit
takes those databases as built (it printed no stamp change before
``8_1_eco``). The base's sign-off run started at commit ``f32536d``, whose
only change over ``9be24f4`` is ``signoff/pending``.

Stages
------

Setup WNS and TNS at the slow corner in ``func``, hold at both corners, from
each stage's own report (extracted parasitics from ``7_2_route`` on):

.. list-table::
   :header-rows: 1

   * - Stage
     - Base WNS / TNS (ns)
     - Base hold slow / fast (ns)
     - Final WNS / TNS (ns)
     - Final hold slow / fast (ns)
   * - clock trees
     - -0.146 / -1.4
     - 0.034 / 0.030
     - -1.442 / -269.6
     - 0.047 / 0.030
   * - global route
     - -0.315 / -6.5
     - -0.006 / 0.000
     - -0.431 / -9.4
     - -0.010 / -0.067
   * - detailed route, extracted
     - -0.605 / -8.6
     - 0.002 / -0.035
     - -0.653 / -23.3
     - -0.184 / -0.130
   * - ECO round 1 (``8_1_eco``)
     - -0.125 / -1.0
     - 0.002 / -0.028
     - see below
     - see below
   * - ECO round 2 (``final``)
     - -0.123 / -0.9
     - 0.002 / -0.014
     - see below
     - see below

The base's global route had no overflow on any layer, and the detailed route
and both ECO rounds left no router violation. The burst read select, the
worst path of run ``r26`` (-0.991 ns on the routed database), is no longer
among the worst: the routed base reads -0.605 ns at the pivot unit's
``power`` register, and after the first ECO round the misses are in the
sequencer's control logic. The second round gained only 2 ps of setup and
14 ps of hold; its only setup repair is sizing.

The worst path of the base after both rounds, ``u_core.u_writer.waiting[0]``
to ``u_core.u_sequencer.u_factor.column[3]``, has 35 gate levels and is
launched by a register clocked at 3.460 ns and captured by one at 2.760 ns
(slow corner), so the ``core_clk`` tree costs it 0.70 ns. Its skew at the
registers is 0.783 ns slow and 0.347 ns fast, insertion delay 2.783 to 3.567
ns slow. Sizing cannot recover that; a later round needs a delay on the
capture register's clock leaf (useful skew) or buffering on the path.

Logic cells in the flow's synthesis: 120,931 for the base (21,463 flops),
with 134,973 synthesis buffers removed before placement. Standard-cell area
without fill: 2,732,900 um2 routed, 2,746,651 um2 after the ECO rounds (base),
3,169,187 um2 routed (final revision).

Wall time and peak memory
-------------------------

Every tool run of both flows was metered (``scripts/meter.py``), and
``runs/resources.rst`` lists them. The base took 3 min for synthesis, 35 min
for global placement with its two timing-driven passes (2.0 GiB), 14 min for
global route (3.4 GiB), 33 min for detailed route (7.3 GiB) and 28 and 31
minutes for the two ECO rounds (11.4 and 11.0 GiB), from 22:33 to 01:31 with
the GDS and the views. The final revision, at 6 threads beside the base, took
45 min for global placement, 41 min for global route and 52 min for detailed
route (7.8 GiB).

Sign-off of the base
--------------------

A run of the ``slack`` check alone (folder ``build/r33/slack-base``, 385 s)
came first, so that ``signoff/pending`` could name what fails::

    fail setup/func/slow_1p08V_125C: -0.13421 ns, u_core.u_writer.waiting[0]$_DFFE_PN0P_/Q to
         u_core.u_sequencer.u_factor.column[3]$_DFFE_PN0P_/D; 14 of 43422 endpoints miss
    fail setup/shift/slow_1p08V_125C: -14.666 ns, scan_en to u_burst3.read_data[4]$_DFF_P_/SCE;
         7954 of 64929 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.012703 ns, u_core.u_mfsol.write_data_q[61]$_DFFE_PP_/Q to
         u_core.u_mfsol.u_macro/A_DIN[61]; 2 of 43316 endpoints miss

The shift miss is new. ``scan_en`` reaches its pins through a hold delay cell
at the port and a chain of about 70 ``sg13g2_buf_1`` cells, each driving seven
scan enable pins and the next buffer, 32 ns at the slow corner. The flow keeps
setup from ``scan_en`` false (run ``r32``), so neither placement's repair nor
the ECO rounds judged the chain; the fanout repair of placement built it. In
run ``r26`` the same net was 12 stages. Each miss stands in
``signoff/pending`` with its cause (commit ``f32536d``).

The whole run of the base (``signoff run signoff/doline_jd.toml --record``,
folder ``build/signoff-full``, started 01:33 UTC at ``f32536d``, 7 jobs)
ended after 7,440 s with a peak of 35.06 GiB (``scripts/meter.py``) and
wrote its figures to ``runs/signoff.csv``::

    SIGNOFF FAIL doline_jd (not signed off): 15 passed; failed: gatesim, equiv, rtl,
    structure, crossings, power, ir, drc, clocks, electrical; open: size, slack,
    constrained, goals

Its checks, in order of finishing::

    PASS  lock, design, bench (17 of 17), placement, antenna, coverage, grid (7 of 7),
          parasitics, corners (12 of 12), exceptions, sdc (24 of 24), macros (23 of 23),
          routing (6 of 6), lvs (14 of 14), mutants (2 of 2)
    OPEN  size, slack (32 of 39), constrained (18 of 19)
    FAIL  electrical (17 of 19): u_burst3.u_macro/B_ADDR[4] 0.6938 ns (at most 0.5952),
          u_burst2.u_macro/B_ADDR[4] 0.6932 ns, both modes, slow corner
    FAIL  clocks (20 of 22): slew 224.79 ps (at most 150) at u_burst3.read_data[4]/CLK,
          2 of 21463 pins, typical corner, both modes
    ERROR rtl, structure, crossings, equiv, power, ir, gatesim (12 of 13):
          yosys exited with 1: .../layout/final.v:1723: ERROR: syntax error, unexpected TOK_CONSTVAL
    FAIL  drc (3 of 4, 7,428 s): 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um'
          at (1754.88, 949.45); density was not checked
    OPEN  goals (3 of 4): bench_slot_cycles 66128 (at most 63000)

The ``ERROR`` rows share one cause. The ECO rounds named their new cells and
nets after the round (``8_1_eco_sram_buffer_1``, ``8_1_eco_clock_split_0_net84410``),
and a Verilog name must not begin with a digit, so the netlist that the run
writes from the database does not read back. The project's own scan shift
check had stopped at the same line. The rounds now name them
``eco_8_1_...`` (commit ``bba5670``), which takes effect in the next layout.

To see what those checks say on this layout, a copy of the final database
with the 31 cells and 31 nets renamed (a diagnostic session, not a flow
stage; nothing else changed) was judged by the same checks alone (folder
``build/r33/signoff-renamed``, ``-D flow=build/r33/renamed``). Its results
are below.

::

    PASS  structure    6 of 6 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 87 s
    FAIL  crossings    8 of 9 items passed, 188 s
          fail reset/core_rst_n: in mode shift, bus_rst_n reaches
          u_regs.u_codes_gate.u_gate.GATE, which is no flip-flop, ... and 801 more
    PASS  power        5 of 5 items passed, 986 s     (119.88 mW)
    PASS  gatesim      24 of 24 items passed, 1242 s
    PASS  ir           2 of 2 items passed, 1407 s
    PASS  rtl          6 of 6 items passed, 1995 s

The RTL comparison passes on the routed, scanned layout, so the cause found in
run ``r31`` was the whole of it. The crossings miss is new with ``scan_en``
free in shift: the reset ports reach clock gates and data pins through the
functional logic in that mode. The reset entry now holds for ``func`` only,
and shift has an entry of its own (scheme ``other``: the tester owns the
resets through the ``scan_mode`` bypass); with both, ``crossings`` passed 10
of 10 items on the same copy (folder ``build/r33/signoff-crossings``, commit
``a4e269d``).

Final revision after the detailed route
---------------------------------------

Its first ECO round was stopped by the out-of-memory killer at 01:56, 43
minutes in, beside the base's sign-off run (the round held 12.5 GB; the
sign-off run with four DRC decks and an LVS extraction about 28 GB). Started
again alone with the run, it took setup from -0.653 to -0.059 ns (TNS -0.1
ns) and hold to -0.013 ns slow and -0.020 ns fast. The second round stopped
at its long-wire rule (``place86366/X or u_burst2.read_data[13]$_DFF_P_/D is
not in the database``): the database keeps the backslashes of escaped
names (``u_burst2.read_data\[13\]$_DFF_P_``), and the rule looked the name up
without them. The rule now takes its pins from the timer (commit
``03c340d``). A later count over every stage's database of both revisions
(from ``2_floorplan`` to ``8_1_eco``) found the same escaped form in the base
as in the final revision; ``read_verilog`` and ``link_design`` store it from
the netlist in both. The base's rounds repeated no long wire, so they
never made that lookup. The final revision has no GDS, views, own checks or sign-off run
from this session.

Own checks
----------

On the base: four-state and TopMetal2 pass; utilization 47.40% of the free
core (pending ``own_utilization``); scan shift could not read the netlist
written from the database (the ECO names above) and passed on the renamed
copy, 8 chains and 21,463 flops shifted; clock slew on the sign-off
parasitics was stopped by the out-of-memory killer on its first try (it was
started beside the sign-off run) and passed at every corner and mode when run
again afterwards (worst 0.15 ns at ``u_burst1.u_macro/A_CLK`` against the
Liberty's 0.38 ns; the sign-off run's own clock slew limit of 150 ps at the
typical corner is tighter and failed at two pins). ``make clock-report`` on
the sign-off parasitics: ``core_clk`` 2.794 / 3.208 / 3.573 ns slow (skew
0.779 ns), 1.230 / 1.401 / 1.630 ns fast (0.400 ns); ``fe_clk`` skew 0.563
ns, ``bus_clk`` 0.134 ns (slow). The idle-to-full power ratio was started on
the renamed copy after the sign-off run; its netlist simulation had not ended
when the session stopped, so no ratio was measured.

CI from a clean clone of ``e7f2999`` (``.ci/run``, empty HOME, 6 threads,
beside the own checks) passed in 15.2 minutes; from ``9be24f4`` with 3
threads beside both flows in 27.2 minutes.

Memory
------

The base's whole sign-off run peaked at 35.06 GiB with 7 jobs: about 8 GiB in
its main process, four DRC decks of 2 to 6 GiB and an LVS extraction of
3.5 GiB at once. An ECO round of either revision holds 11 to 12.5 GiB, so the
two do not fit together in 47 GiB with anything else beside them, and the
two revisions' sign-off runs cannot run side by side at 7 jobs each.
``scripts/schedule/signoff_steps.toml`` takes 34 GiB a sign-off run, which
this run confirms within 3%.
