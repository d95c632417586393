ECO rounds in place on extracted parasitics
===========================================

Run ``r26`` took the routed freeze from -0.991 ns to -0.201 ns of setup
slack, but not by the stages as they were planned. Each full route undid the
round before it: ``8_1_eco`` read -0.75 ns and its full route ``8_2_eco_route``
-2.052 ns, ``8_3_eco_size`` read -0.88 ns and ``8_4_eco_route`` -1.714 ns.
``repair_design`` judged each new buffer without its wire, because the
extracted parasitics of the other nets could not be mixed with placement
estimates, so it put size-1 buffers on legs of 270 to 420 fF. What brought
the slack back were the passes of the timing ECO in place, which keep every
wire that they do not touch.

Stages
------

From commit ``bb1019b`` the chain after the detailed route is extraction and
four ECO rounds, ``8_1_eco``, ``8_2_eco``, ``8_3_eco`` and ``final``. Every
round is one session of ``flow/scripts/eco_round.tcl`` on the database and
parasitics of the stage before it. It

* splits clock nets over the fanout limit of 8 and upsizes clock leaf drivers
  whose register pins read over 0.19 ns (both from the old ``8_1_eco``),
* buffers heavy SRAM outputs and weak logic drivers of heavy wires, and
  repeats long wires on paths within 0.1 ns of failing (the three rules of
  the timing ECO),
* runs ``repair_design`` with 30% slew and 40% capacitance margin, setup
  repair by sizing alone, and hold repair with 0.05 ns margin,
* legalizes only new and resized cells, tears the wires of every net on a
  new, resized or moved cell, routes those nets by incremental global and
  detailed route, and repairs antennas on the routed wires.

Its database is then extracted at both corners and reported
(``reports/STAGE.rpt``), so the stage table shows every round. The full
routes, the separate sizing round and the clock leaf twins (which took no net
in run ``r12``) are gone. ``make eco`` still ends in ``final.odb``,
``final.def``, ``final.v`` and ``final_{slow,fast}.spef``.

New nets get an estimated wire. After ``read_spef`` the round sets the
parasitics source to placement, so that every resizer command estimates the
nets that it changes, and only those, from their Steiner trees; all other
nets keep their extracted parasitics. ``repair_timing`` later switches the
source to the detailed routes itself, and from then on a changed net is
estimated from its incremental global route. A probe on the ``r20`` route
showed both halves: untouched nets kept their extracted capacitance (53.82,
56.59 and 69.75 fF before and after), and a net behind a new buffer read
137.4 fF against 136.4 fF extracted. The source set to global routing at
the start was tried first and stopped ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place64642/X' and net 'net64642' at grid (2350800, 1148400): found route to 2 pins, expected 3

because the guides saved by the detailed route no longer match every net.
Two more traps showed up in the probe. ``insert_buffer`` stopped with signal
8 in ``Opendp::pointOffMacro`` until the placer had built its grid, so the
round first runs ``detailed_placement`` with every cell locked. And
``replace_cell`` drops the parasitics of the cell's nets without estimating
them again (a 137 fF net then read 33 fF, its pins alone), so the round
estimates both nets of every upsized clock leaf driver itself.

Same layout from the same inputs
--------------------------------

The number of rounds is fixed at four. A round passes the database from
before the last round on unchanged, and marks the chain stopped, when the
last round did not cut the miss (setup WNS at the slow corner plus hold WNS
at both corners, as far as they are negative) by 5 ps, or keep it within
1 ps and gain 0.1 ns of TNS. A round that changes no cell stops the chain
too. The choice reads only the stage reports and round marks that this build
wrote. The retry on a pin without an access point (DRT-1231, exit code 3)
stays: the make rule removes the round's nets file and mark before the first
try, so every try starts from the same database and parasitics with the nets
named by the tries before it in that build. The rules now visit their nets
in sorted order. Extraction of the ``r20`` route at four threads gave the
same parasitics as ``r26`` at eight, line for line apart from the date.
Whether the detailed router gives the same wires at a pinned thread count
was not checked by a second build.

Trial on the r20 route
----------------------

The trial copied ``7_2_route.odb`` and ``1_synth.v`` of the base build and
ran ``make -o 7_2_route.odb FLOW_BUILD=../ecoflow FLOW_THREADS=4`` on each
round's database in turn, under ``/usr/bin/time -v``. The RTL of this route
is the freeze of run ``r20``, without the register stage that is being added
on the burst read path, so the figures judge the rounds and not the layout
of record.

The first round::

    eco_round: clknet_0_u_core_port.descriptor_clk with 16 loads split into 2 branches
    eco_round: clknet_0_u_regs.commit_clk with 16 loads split into 2 branches
    eco_round: clkbuf_6_7__f_core_clk_free reads 0.363 ns at its registers and has no larger size
    eco_round: 8 clock leaf drivers upsized
    eco_round: 20 SRAM outputs buffered
    eco_round: 2 weak drivers buffered
    [INFO RSZ-0038] Inserted 265 buffers in 321 nets.
    [INFO RSZ-0051] Resized 71 instances: 71 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 8 hold buffers.
    worst slack max -0.40
    worst slack min 0.05
    eco_round: 1003 new or resized cells
    eco_round: 2185 nets to route again (0 named by earlier tries), 1598 wires removed
    eco_round: 0 violations left by the router
    eco_round: antenna round 1, 53 nets over the ratio
    eco_round: antenna round 2, 4 nets over the ratio
    eco_round: 2 antenna rounds, 0 router violations left
    report: 8_1_eco slow corner setup WNS -0.325 ns TNS -2.1 ns, hold WNS -0.001 ns
    report: 8_1_eco fast corner setup WNS 2.766 ns TNS 0.0 ns, hold WNS -0.093 ns

Setup read -0.40 ns in the round and -0.325 ns once routed and extracted, so
the estimate now errs on the safe side, where ``r26`` read -0.75 and then
-2.052 ns. Hold did not: the round read 0.05 ns and the extraction -0.093 ns
at the fast corner, at ``u_burst1.u_macro/B_ADDR[4]`` to ``[7]``, which the
second round then repaired on their extracted wires.

The second round started from the first one's extracted parasitics::

    eco_round: 7_2_route misses by 1.035 ns (TNS -14.2 ns), 8_1_eco by 0.419 ns (TNS -2.1 ns)
    eco_round: 2 weak drivers buffered
    eco_round: place75494/X to _340815_/B1 takes 0.320 ns of wire, repeated at (295.0, 1160.4)
    [INFO RSZ-0038] Inserted 20 buffers in 52 nets.
    [INFO RSZ-0032] Inserted 69 hold buffers.
    worst slack max -0.17
    worst slack min 0.05
    eco_round: 131 new or resized cells
    eco_round: 290 nets to route again (0 named by earlier tries), 198 wires removed
    eco_round: 1 antenna rounds, 0 router violations left
    report: 8_2_eco slow corner setup WNS -0.266 ns TNS -1.3 ns, hold WNS 0.113 ns
    report: 8_2_eco fast corner setup WNS 2.766 ns TNS 0.0 ns, hold WNS 0.050 ns

Here the round read setup 0.1 ns better than the extraction did, and hold
was met at both corners. A round's own figures are thus within about 0.15 ns
of the extraction either way, which is why every round starts again from
extracted parasitics. What is left is the burst read select of ``r26``
(``broadcast_operand_q``), which the new register stage takes out of the RTL,
and the substitution job's ``backward`` and ``state`` registers (-0.17 and
-0.12 ns).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - TNS (ns)
     - Hold WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Cells new or resized
     - Nets routed again
     - Antenna rounds
   * - ``7_2_route``
     - -0.991
     - -14.2
     - 0.000
     - -0.044
     - -
     - -
     - -
   * - ``8_1_eco``
     - -0.325
     - -2.1
     - -0.001
     - -0.093
     - 1,003
     - 2,185
     - 2
   * - ``8_2_eco``
     - -0.266
     - -1.3
     - 0.113
     - 0.050
     - 131
     - 290
     - 1

Against ``r26`` on the same route, two rounds in place reached -0.266 ns where
the old chain stood at -1.714 ns after its second full route and -0.201 ns
after four more passes of the timing ECO. The router left no violation and
no net over the antenna ratio after either round.

Time and memory
---------------

Figures of ``/usr/bin/time -v`` for the whole make stage, and the steps
from the logs' times. The first stage also extracts and reports the route.

.. list-table::
   :header-rows: 1

   * - Step
     - ``8_1_eco``
     - ``8_2_eco``
   * - Extraction and report of ``7_2_route``
     - 3 min 16 s
     - -
   * - Round session
     - 60 min 43 s
     - 43 min 17 s
   * - Extraction, both corners
     - 1 min 54 s
     - 2 min 17 s
   * - Stage report
     - 1 min 52 s
     - 2 min 14 s
   * - Whole stage
     - 67 min 44 s
     - 47 min 50 s
   * - Peak memory
     - 11.1 GB
     - 10.9 GB

Each round's session is most of its time, and in it the detailed router:
pin access alone took 6 min 47 s at four threads in the first round, and each
antenna round runs the router again. The extraction of a corner takes under
a minute and the stage report about two.

Not run
-------

The third round and ``final`` were not run: the first two rounds took over
an hour and about 50 minutes at four threads, and the trial was stopped after
the second round to report. So ``make eco`` was not run to ``final.odb``, and
no GDS, views or sign-off run read a trial database. The stop rule was taken
only outside ``make``, in a scratch folder with a round mark that named
``8_2_eco`` as the start of ``8_1_eco``::

    eco_round: 8_2_eco misses by 0.266 ns (TNS -1.3 ns), 8_1_eco by 0.419 ns (TNS -2.1 ns)
    eco_round: 9_stop_test stops, 8_1_eco gained nothing over 8_2_eco, and passes 8_2_eco on

Its DEF matched ``8_2_eco.def`` line for line after the header, and a round
after it stopped on the mark. A round that changes no cell was not seen. The final
revision's use of the same rules (``make final-eco``) was not run either.
No second build checked that the rounds give the same wires again.

Two rounds
----------

After this trial the chain was cut to two rounds, ``8_1_eco`` and ``final``
(commit after ``27b3fe9``). The two rounds measured here took setup from
-0.991 to -0.266 ns and met hold, while each round took 45 to 70 minutes at
four threads, so four rounds would hold the flow for two to three hours. The
third and fourth rounds were never measured. The rebuilt layouts of run
``r33`` are the first to use the two-round chain.
