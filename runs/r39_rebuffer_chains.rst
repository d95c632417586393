Both revisions signed off but for their pending rows, at the mended RTL
=======================================================================

Run ``r39`` took both revisions of ``r38`` (the mended RTL of ``3ac8bf2`` and
``4613d1a``) through their ECO rounds again with the ECO round of
``52fa50f``, then to the GDS, the views and every step of ``make signoff``.
Both sign-off runs printed SIGNOFF OPEN with ``goals`` as the only open
check, on the two throughput rows of ``signoff/pending``.

Causes found on ``r38``
-----------------------

The base's second ECO round of ``r38`` crashed with signal 11 in
``est::EstimateParasitics::computeAverageCutResistance`` under
``est::estimate_parasitic_net``. A copy of the run's ``8_1_eco.odb`` in a
folder of its own repeated the crash at the first call, on net
``clknet_2_3_0_fe_clk_port`` after the upsizing of
``clkbuf_3_7_0_fe_clk_port``. In that round no resizer command had run
before the first estimate (the first round had split a clock leaf with
``insert_buffer`` first), and with no signal or clock layers named the
estimate takes the average-cut path. Naming the layers
(``est::add_signal_layer_cmd`` for Metal2 to Metal5,
``est::add_clk_layer_cmd`` for Metal4 and Metal5) after
``est::set_parasitics_src placement`` removed the crash in that copy.

The final revision's sign-off miss of ``r38`` (-0.231 ns, endpoint
``g_lane[3].u_lane.acc_im[5]``) ran through a chain of 41 ``rebuffer*`` cells
of 4.9 ns. The global-route stage leaves such chains to the routed rounds,
and no ECO round removed them.

Commit ``52fa50f`` names the layers, and removes every chain of ``rebuffer*``
cells in each ECO round with ``rebuffers.tcl`` before the incremental global
route; each net that the removal merges is routed again (one of its pins is
disconnected and connected again after ``global_route -start_incremental``).

Flows
-----

``make signoff`` in a clone of ``52fa50f`` on the build folder of ``r38``,
base at 8 threads and final revision at 6, from 04:46 UTC. The stages up to
the detailed route were not made again: their inputs' content at
``52fa50f`` equals that of ``r38``, so the stamps kept them, and the first
stage that ran was ``8_1_eco`` (``stamp: 8_1_eco inputs changed``). The final
netlist was synthesized again (6.1 min), and the layout stages that take it
kept their stamps. The figures up to the detailed route are therefore those
of ``r38``.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner setup WNS / fast hold WNS (ns)
     - Base
     - Final
   * - detailed route (``r38``)
     - -0.048 / -0.008
     - -0.724 / -0.019
   * - first ECO round
     - +0.031 / -0.020; 81 chained rebuffers removed, 18 merged nets
     - -0.032 / 0.000; 195 chained rebuffers removed, 10 merged nets
   * - second ECO round, final report
     - +0.057 / +0.036 (slow hold +0.215, fast setup +2.818)
     - +0.069 / +0.020 (slow hold +0.188, fast setup +2.463)

The base's second round ran to its end (0 chains, 772 nets routed again, no
router violation). Base layout 89.0 min at a peak of 11.09 GiB, final
revision 125.3 min at 12.23 GiB. Each timing view was written in a session
of its own for each corner and mode (``10_views_*``).

Sign-off
--------

``make signoff-base-run`` and ``make final-signoff-run``
(``SIGNOFF_THREADS=7``), one after the other, as printed:

- ``SIGNOFF OPEN doline_jd (not signed off): 28 passed; open: goals; not
  applicable: frozen, rebuilt, levels, faults, record``
- ``SIGNOFF OPEN doline_jd-final (not signed off): 29 passed; open: goals;
  not applicable: rebuilt, levels, faults, record``

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - setup, ``func`` slow
     - +0.030 ns (``u_least_squares.correction[1]`` to ``u_mac_array.delay_op[0][161]``)
     - +0.054 ns (``u_writer.waiting[0]`` to ``u_factor.column[2]``)
   * - setup, ``shift`` slow
     - +0.798 ns
     - +0.715 ns
   * - hold, fast
     - +0.043 ns (``sym_ready`` to ``u_output.sym_valid``)
     - +0.008 ns (``u_burst3`` write enable to its SRAM)
   * - logic cells (``size``)
     - 121,060
     - 142,150
   * - power at the workload
     - 121.60 mW
     - 131.65 mW
   * - static IR drop, worst rail
     - 0.067% (VSS, 0.801 mV)
     - 0.058% (VDD, 0.691 mV)
   * - clock slew, typical
     - 122.65 ps
     - 148.93 ps (limit 150 ps)
   * - ``slack``, ``crossings``, ``constrained``, ``clocks``, ``drc``, ``lvs``
     - 39, 10, 19, 22, 3 and 14 items, all passed
     - the same counts, all passed; ``frozen`` 8 of 8
   * - ``goals``
     - ``bench_slot_cycles`` 66,128 against 63,000 (pending)
     - ``bench_slot_cycles`` 66,506 against 63,000 (pending)

``bench`` passed 17 of 17 items on the synced cases in both runs, ``rtl`` 6
of 6 (21,929 and 24,881 registers' next states proved equal to the RTL) and
``mutants`` 26 of 30 in both, control 17 of 20 (base) and 15 of 20 (final).
The survivors are those that chapter Verification, section Tests of
requests that meet, lists, with the control mutants numbered one lower at this RTL (104, 106 and
108 in the base; 95 and 105, which only slow the schedule, in the final
revision, whose workload run has no slot budget), and the two registers
without a reset (``descriptor_modulation_mask``, the first stage of
``u_regs.u_status_sync``).

The first sign-off runs (04:46 schedule) wrote their figures with
``--record`` into that clone's ``runs/signoff.csv``, which was lost when the
session that held the clone ended before the record landed. Both runs were
therefore made again on the same build folder from a clone of ``52fa50f``:
the base from 15:21 UTC (2,954 s, metered peak 30.65 GiB), the final revision
after it from 16:10 UTC (3,684 s, 37.93 GiB). The first runs had taken 48.3
min (base) and 54.4 min (final revision) as steps of the schedule. They printed the same verdicts and the same figures, and their
``runs/signoff.csv`` is the one committed with this record.

Own checks, idle power, views and comparisons
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - Final
   * - scan shift
     - 8 chains, 21,483 flops, pass
     - 8 chains, 24,317 flops, pass
   * - four-state, clock slew, TopMetal2
     - pass
     - pass
   * - utilization (scan-replaced cells of ``3_scan.odb`` over the free core area)
     - 47.50% against 50% +- 2: fails (pending ``own_utilization``)
     - 55.03% against 54% +- 1: fails, by 0.03 points
   * - idle over full load, standard cells with the clock tree
     - 13.27% (14.03 mW idle, 105.69 mW workload), pass
     - 11.61% (13.29 mW idle, 114.41 mW workload), pass
   * - views: abstract
     - 210 pins, 290 shapes, every layer obstructed, pass
     - the same, pass
   * - views: timing models
     - fast within 0.014 ns; slow fails at ``fe_rst_n`` setup, model 0.418 ns, layout 0.480 ns, 0.062 ns against 0.050 ns
     - slow within 0.028 ns, fast within 0.008 ns, pass
   * - pinout and grid
     - 208 pins in order, 210 LEF pins with 290 shapes, every pin and the outline equal; 60,296 grid shapes equal
     -

The final revision's utilization rose from 54.91% (``r37``) to 55.03% with
the cells of the status-path mend, in the outline fixed from the final
revision at the RTL freeze. The outline stays frozen, so the check stays
failed and the pending row ``own_utilization`` now names both revisions.

``make clock-report`` on the base's ``final.odb`` with the base record run's
parasitics: ``core_clk`` 20,848 registers at 2.868 / 3.162 / 3.557 ns (skew
0.689 ns) slow and 1.276 / 1.398 / 1.607 ns (skew 0.331 ns) fast, its 9 SRAM
clock pins at 2.208 to 2.574 ns slow; ``fe_clk`` skew 0.415 ns slow,
0.217 ns fast; ``bus_clk`` 0.206 ns slow, 0.091 ns fast; ``shift`` as
``func``.

The same on the final revision's ``final.odb`` with its record run's
parasitics: ``core_clk`` 23,682 registers at 2.934 / 3.219 / 3.620 ns (skew
0.686 ns) slow and 1.286 / 1.414 / 1.655 ns (skew 0.369 ns) fast, its 9 SRAM
clock pins at 2.252 to 2.509 ns slow; ``fe_clk`` skew 0.407 ns slow,
0.222 ns fast; ``bus_clk`` 0.140 ns slow, 0.064 ns fast; ``shift`` as
``func``. Both clock reports ran after the record runs had written the
parasitics, from the clone of ``52fa50f``.

The layout picture ``layout_routed.png`` is the base's ``final.odb`` of this
run, drawn by the two commands of ``make flow-image``.

Weaknesses seen
---------------

- The ECO round's clock leaf split looks its loads up by their database
  names. A register whose name holds an escaped bracket is not found
  (``[WARNING STA-0363] pin 'u_core.u_remod.chip\\[3\\]$_DFF_P_/CLK' not
  found``, 6 warnings in the base's rounds and 18 in the final revision's),
  stays on the leaf's driver, and a branch can be left with no load
  (``RSZ-3015 insertBufferBeforeLoads: no loads specified``). The rounds
  still closed; the lookup is not mended.
- Hold at the fast corner in the final revision is +0.008 ns at sign-off, at
  the ``u_burst3`` SRAM's write enable.

Release runs
------------

``make release SIGNOFF_THREADS=7`` from 17:29 UTC in the clone, moved to
``ef5a0a2`` (documents, records and the pending text only since
``52fa50f``), on the same build folder, as printed:

- ``SIGNOFF FAIL doline_jd (not signed off): 29 passed; failed: goals; not
  applicable: frozen, rebuilt, levels, faults`` (3,249 s, metered peak
  34.61 GiB)
- ``SIGNOFF FAIL doline_jd-final (not signed off): 30 passed; failed: goals;
  not applicable: rebuilt, levels, faults`` (4,045 s, 37.27 GiB)

``goals`` fails on ``bench_slot_cycles`` alone, whose pending rows the release
bars do not accept, and ``record`` passes 22 of 22 in each against the
committed ``runs/signoff.csv``.

Not run
-------

A rebuild of the stages before the ECO rounds from an empty build folder.
