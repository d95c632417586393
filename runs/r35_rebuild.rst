Both revisions rebuilt from one commit, with timing met on the base
=================================================================

Both revisions were built again from synthesis at commit ``bc7a141`` in
``build/`` under ``/var/cache``: the placement repair's ``scan_en`` tree of run
``r34`` and the ECO rounds below, which were rewritten from the sign-off misses
of run ``r33``. The whole sign-off runs leave out the kit's extra DRC decks, as
a release of a block over 10,000 cells does (commit ``56d56d9``).

ECO rounds from the misses of r33
---------------------------------

Each rule answers one miss of the whole run of ``r33`` (commit ``57fc2bd``):

.. list-table::
   :header-rows: 1

   * - Miss in ``r33``
     - Cause
     - Rule
   * - setup -0.134 ns, sequencer control
     - 35 gate levels launched 0.25 ns after the mean ``core_clk`` insertion
       delay and captured 0.2 ns before it; setup repair was sizing only
     - a size-2 buffer on the clock pin of each failing capture register whose
       outputs keep over 0.3 ns of setup slack and whose input over 0.15 ns of
       hold slack; setup repair also swaps pins
   * - slew 0.694 ns at ``B_ADDR[4]`` of two burst banks (limit 0.595 ns)
     - one request register drives four banks in the west corners and
       ``repair_design`` left the pins over the limit
     - a size-4 buffer beside every SRAM input over 0.45 ns at the slow corner
   * - hold -0.0127 ns at two ``mfsol`` data pins
     - the round read 0.05 ns of margin, the extraction 13 ps short
     - a delay cell beside every SRAM input under 0.12 ns of hold slack with
       over 1 ns of setup slack, and a hold margin of 0.08 ns
   * - clock slew 224.79 ps at two burst read registers (limit 150 ps typical)
     - the register hangs on a tree net whose ``sg13g2_buf_16`` driver is 670
       um away and has no larger size
     - such a net is split in two, a buffer of the driver's size at the centroid
       of each half of its loads
   * - shift setup -14.666 ns on ``scan_en``
     - placement's fanout repair chained the net (run ``r33``)
     - the tree of run ``r34``; hold repair in the rounds keeps off its trunk

The first build of the rounds stopped twice in the timer (signal 6 in a table
of timing edges): the path objects of ``find_timing_paths`` were held across
property queries. The rules now keep each path as a list of pins and take
every path before the first edit (commits ``21a62f8``, ``8230b24``). The
weak-driver rule had looked its nets up by the timer's names, which the
database does not hold for bracketed names, so it had never found a net; it
now takes the net from the pin and found one on the base. A trial of the
rules before routing on the routed base of ``r33`` (``build/r35/ecotest``) read
setup at +0.04 ns on the round's own estimate, against -0.14 ns for the old
round.

Commits and order
-----------------

At 04:50 UTC the base's synthesis to its power grid (8 threads) started beside
the final revision's synthesis (4 threads), then both placements (8 and 6
threads) and both detailed routes. The ECO stages ran at commit ``8230b24``;
the commits between ``bc7a141`` and ``8230b24`` changed the sign-off
configuration, a record and the ECO stages' scripts and stamp inputs, so the
stamps of the earlier stages stayed valid. The base's whole sign-off run
started at commit ``f6b09a4`` (pending rows only).

Stages
------

Setup WNS and TNS at the slow corner in ``func`` and hold at the fast corner,
from each stage's own report (extracted parasitics from ``7_2_route`` on):

.. list-table::
   :header-rows: 1

   * - Stage
     - Base WNS / TNS (ns)
     - Base hold fast (ns)
     - Final WNS / TNS (ns)
     - Final hold fast (ns)
   * - clock trees
     - -0.146 / -1.4
     - 0.030
     - -1.446 / -272.2
     - 0.030
   * - global route
     - -0.372 / -4.0
     - -0.045
     - -0.300 / -13.2
     - -0.071
   * - detailed route, extracted
     - -0.687 / -8.0
     - -0.029
     - -0.787 / -39.3
     - -0.083
   * - ECO round 1 (``8_1_eco``)
     - +0.027 / 0.0
     - 0.037
     - -0.021 / -0.1
     - -0.065
   * - ECO round 2 (``final``)
     - +0.028 / 0.0
     - 0.055
     - -0.052 / -0.1
     - 0.020

On the base the first round put 11 late clock buffers, 26 SRAM input buffers,
122 SRAM input delay cells and one weak-driver buffer, and split one tree net;
1,103 cells were new or resized. The second round delayed 96 more SRAM inputs
for hold and split six clock nets, among them three ``sram_clock`` feeds and two
nets of the ``core_clk`` port tree. On the final revision the second round
traded setup for hold (-0.021 to -0.052 ns, -0.065 to +0.020 ns).

The base's cells: 165,733 after the trees and 167,409 after global route
(22,645 buffers), 2,736,462 um2 of standard cells. The final revision's:
194,991 after global route, 3,170,758 um2.

Wall time and memory
--------------------

From ``build/flow/logs/resources.tsv`` and ``build/eco/layout/logs/resources.tsv``
(``runs/resources.rst``): the base's global placement took 42 min at 8 threads,
detailed route 39 min (7.4 GiB) and each ECO round 28 to 31 min (11.0 GiB);
the final revision's global placement 58 min, global route 29 min, detailed
route 56 min (7.8 GiB) and each ECO round 42 to 44 min (11.9 GiB) at 6
threads. The base reached its views at 08:38, 3 h 47 min after the start, 25
min of it in the two stopped tries of the first round; the final revision at
09:30, 4 h 40 min after the start.

Sign-off of the base
--------------------

The whole run (``make signoff-base-run``, ``signoff run signoff/doline_jd.toml
--record -j 7``, commit ``f6b09a4``) ended in 3,327 s at a peak of 31.66 GiB
with SIGNOFF OPEN: 26 checks pass, among them slack (39 of 39 items: setup and
hold in both modes at every corner), rtl (6 of 6), gatesim (24 of 24), drc,
lvs, clocks (22 of 22), electrical (19 of 19), sdc, exceptions, crossings,
equiv, power and ir. The three open checks stand on their pending rows::

    OPEN  size         fail cells: 1.2093e+05 cells (at most 62000), buffers and ties aside
    OPEN  constrained  fail crossings/shift: core_clk to fe_clk, bus_clk to fe_clk: no bound on the paths to
                       u_burst0.write_address_q[0]$_DFFE_PP_/SCE, ... and 251 more; core_clk to bus_clk, ...
    OPEN  goals        fail bench_slot_cycles: 66128 (at most 63000)
    SIGNOFF OPEN doline_jd (not signed off): 26 passed; open: size, constrained, goals

The M2.b marker of ``r33`` was a notch inside one net's own Metal2 (net
``net67208``, a 5 nm step where a 0.21 um Via2 pad sits on a 0.20 um wire, 0.2099
um against 0.21 um); the new route does not repeat it, and no rule of the flow
was changed for it. The run left out the kit's extra DRC decks (commit
``56d56d9``), so its 3,327 s is not comparable with the 7,440 s of ``r33``.

Own checks of the base
----------------------

``make own-layout-checks`` on the sign-off parasitics: scan shift through all
8 chains (21,463 flops) passes on the netlist written from the database, so
row ``own_scan`` is gone; four-state, clock slew at every corner and mode
(worst 0.09 ns against 0.38 ns) and TopMetal2 pass; utilization reads 47.40%
against 50% +- 2 (pending ``own_utilization``). ``make clock-report`` gives
``core_clk`` at 2.819 to 3.543 ns slow (mean 3.161, skew 0.725 ns) and 1.235
to 1.549 ns fast (skew 0.314 ns), ``fe_clk`` skew 0.549 ns slow and
``bus_clk`` 0.141 ns. The hand-off views' check failed on one arc at the slow
corner, ``fe_rst_n`` setup (model 0.926 ns, layout 0.989 ns, 0.062 ns against
a tolerance of 0.050 ns); the fast corner and the abstract pass. The cause was
not looked into. The pinout comparison passes (208 pins, outline 3,082.3 x
2,054.9 um, every pin equal), and so does the grid comparison (60,296 shapes,
none only in one database).

Sign-off of the final revision
------------------------------

A run of the slack, electrical and clocks checks alone
(``build/r35/signoff-final-quick``) printed slack 38 of 39 items and
electrical 19 of 19, and was stopped before its clocks check ended, to start
the whole run; the one miss was setup in ``func`` at the slow corner, -0.042
ns at ``u_burst1.u_macro/B_DOUT[6]`` to ``u_burst1.read_data[6]``. The path
report shows the cause: the second ECO round's slow-leaf rule split the feed
``sram_clock_3_2`` of that bank's clock, and the new buffer
(``eco_final_clock_split_789416``, behind 272.8 fF) adds 0.304 ns to the
bank's clock, which the read path loses. That round split eight
``sram_clock`` feeds of the final revision and three of the base, whose read
paths kept their slack. The rule should leave the SRAM clock feeds alone; it
was not changed in this run, so that ``make`` still builds these layouts.

The first whole run (commit ``317168f``) failed ``size`` at 84 s: the pending
rows named ``doline_jd`` do not reach the configuration named
``doline_jd-final``. It was stopped, the final revision got its own rows for
size, throughput and the shift crossings (commit ``11d1b44``), and the whole
run started again at 09:44 UTC. It never ended: the session ended while its
rtl check ran, and the build folder with its log was gone at the start of the
next session, so the run has no verdict and the checks it had printed are not
quoted here as results. Run ``r36`` rebuilds both revisions from a clean clone.

The final revision's own checks, beside that run on its parasitics, all pass:
scan shift through all 8 chains (24,299 flops), four-state, utilization
54.91% (target 54% within 1 point), clock slew at every corner and mode
(worst 0.10 ns against 0.60 ns) and TopMetal2. Its view checks pass (largest
model difference 0.028 ns slow, 0.007 ns fast).

Not run
-------

The idle-to-full power ratio of either revision: its netlist model takes
about 90 minutes and 6.5 GB, and it did not fit before the end of the session
beside the final revision's sign-off run. The final revision's clock report
was not run.
