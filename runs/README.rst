Runs
====

Each row is one run of the flow or of the sign-off that decided something. WNS
and TNS are setup slack at the slow corner in the ``func`` mode, hold is the
worst hold slack at the fast corner, overflow is the global-route overflow, and
area is the standard-cell area. A dash means that the run did not reach the
stage that gives the figure. The records beside this table give the cause and
the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Logic cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - ``r01_first_synthesis``
     - ``fc73fea``
     - synthesis
     - 174,421
     - -
     - -
     - -
     - -
     - -
     - 2,351,980
   * - ``r02_trial_placement``
     - working tree of 01:06
     - detailed placement
     - 185,185
     - -11.787
     - -45,639
     - -0.263 (ideal clocks)
     - -
     - -
     - 2,971,222 (scan-replaced)
   * - ``r03_placement``
     - ``6fc8d3e``
     - detailed placement
     - 155,472
     - -4.254
     - -6,760
     - -0.255 (ideal clocks)
     - -
     - -
     - 2,281,817 (synthesized), 51.0% utilization
   * - ``r04_ci``
     - after ``ee0b590``
     - detailed placement (CI)
     - 155,054
     - -4.685
     - -6,420
     - -0.258 (ideal clocks)
     - -
     - -
     - 2,282,393 (synthesized)
   * - ``r05_pipelined_placement``
     - ``4d022e0``
     - detailed placement
     - 151,156
     - -2.861
     - -623
     - -0.253 (ideal clocks)
     - -
     - -
     - 2,263,748 (synthesized)
   * - ``r06_trial_placement``
     - ``88c1cc2``, flow ``bf5aea1``
     - detailed placement
     - 146,139
     - -0.166
     - -2.3
     - -0.264 (ideal clocks)
     - -
     - -
     - 2,211,298 (synthesized), 49.8% utilization
   * - ``r07_clock_tree_global_route``
     - ``88c1cc2``, flow ``bf5aea1``
     - global route
     - 146,139
     - -1.175
     - -245.2
     - -0.187 slow, -0.163 fast
     - 0
     - -
     - 2,998,345 (after the tree, repair and diodes)
   * - ``r08_function_checks``
     - ``0824d1e``
     - function checks, early run
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r09_final_revision``
     - ``a3d9345`` on ``88c1cc2``
     - global placement (final revision)
     - 172,113
     - -0.342
     - -12.6
     - -
     - -
     - -
     - 2,607,387 (synthesized)
   * - ``r10_route``
     - ``88c1cc2``, flow ``2be7ce2``
     - detailed route (ECO round failed)
     - 146,139
     - -1.712
     - -118.8
     - -0.083 slow, -0.102 fast
     - 0
     - 0 (router)
     - -
   * - ``r11_first_full_pass``
     - ``88c1cc2``, flow ``cb13f28``
     - GDS, sign-off by groups
     - 146,139
     - -1.578 (sign-off)
     - -145.6 (sign-off)
     - met (sign-off)
     - 0
     - 0 (router)
     - 3,003,599 (final, without fill)
   * - ``r12_eco_rounds``
     - ``88c1cc2``, flow ``9728d82``
     - GDS, views, whole sign-off run
     - 146,139
     - -2.318 (sign-off)
     - -18.61 (sign-off)
     - met (sign-off)
     - 0
     - 0 (sign-off)
     - 3,023,908 (final, without fill)
   * - ``r13_final_outline``
     - ``88c1cc2``, flow ``467915b``
     - GDS, views, whole sign-off run
     - 146,139
     - -0.174 (sign-off)
     - -0.451 (sign-off)
     - -0.068 fast, 74 endpoints (sign-off)
     - 0
     - 0 (sign-off)
     - 3,040,532 (final, without fill)
   * - ``r14_timing_eco``
     - ``88c1cc2``, flow ``26ada46``
     - timing ECO on the ``r13`` route (flow only)
     - 146,139
     - +0.115 (flow)
     - 0.0 (flow)
     - +0.049 fast (flow)
     - -
     - 0 (router)
     - -
   * - ``r15_timing_eco``
     - ``88c1cc2``, flow ``aa6a2ad``
     - timing ECO with SRAM output buffers, GDS, views; sign-off stopped
     - 146,139
     - +0.093 (flow)
     - 0.0 (flow)
     - +0.048 fast (flow)
     - -
     - 0 (router)
     - 3,043,525 (final, without fill)
   * - ``r16_release_bench``
     - ``89c7f55``
     - function checks
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r17_signoff``
     - ``e0f4e7c``, layout of ``r15``
     - whole sign-off run, SIGNOFF OPEN (size, goals)
     - 146,139
     - +0.098 (sign-off)
     - 0.0 (sign-off)
     - +0.041 fast (sign-off)
     - -
     - 0 (sign-off)
     - 3,043,530 (final, without fill)
   * - ``r18_unit_table``
     - ``702fea7``
     - synthesis with the hierarchy kept, core bench steps
     - 157,206 (hierarchical)
     - -
     - -
     - -
     - -
     - -
     - 2,326,084 (synthesized)
   * - ``r19_redesign``
     - ``5c3488c``
     - synthesis with the hierarchy kept, core and top-level testbenches
     - 132,540 (hierarchical)
     - -
     - -
     - -
     - -
     - -
     - 2,084,925 (synthesized)
   * - ``r20_freeze_placement``
     - ``3407c95``
     - detailed placement
     - 122,525
     - -0.333
     - -5.0
     - -0.263 (ideal clocks)
     - -
     - -
     - 1,987,562 (synthesized), 47.6% utilization
   * - ``r20_freeze_placement``
     - ``3407c95``
     - global route
     - 122,525
     - -0.541
     - -8.1
     - -0.146 fast
     - 0
     - -
     - 2,762,839
   * - ``r20_freeze_placement``
     - ``3407c95``
     - detailed route
     - 122,525
     - -
     - -
     - -
     - 0
     - 0 (router)
     - 2,762,839
   * - ``r21_ci_time``
     - ``b2bfbd7``
     - CI from a clean clone, detailed placement
     - -
     - -0.145
     - -1.7
     - -0.265 (ideal clocks)
     - -
     - -
     - -
   * - ``r22_soft_slicer_timing``
     - final revision on ``3407c95``, patch of the record's commit
     - global placement in the base's floorplan
     - 142,549
     - -0.273
     - -9.0
     - -0.277 fast (ideal clocks)
     - -
     - -
     - 2,815,134 (scan-replaced), 54.4% utilization
   * - ``r23_handoff_views``
     - ``6e6e649``, layout of ``r15``
     - hand-off views and their checks; pinout of the freeze's two revisions
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r24_ci_restructure``
     - ``7af7824``
     - CI from a clean clone, global placement and scan chains
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r25_clock_tree``
     - ``6612c56``
     - clock trees
     - 122,525
     - -0.416
     - -1.8
     - 0.030 fast
     - -
     - -
     - 2,750,150
   * - ``r25_clock_tree``
     - ``6612c56``
     - global route
     - 122,525
     - -0.472
     - -19.7
     - -0.113 fast
     - 0
     - -
     - 2,766,559
   * - ``r27_lane_guides``
     - ``69c9041``
     - global placement
     - 122,525
     - -0.373
     - -6.6
     - -0.271 (ideal clocks)
     - -
     - -
     - -
   * - ``r27_lane_guides``
     - ``69c9041``
     - detailed placement
     - 122,525
     - -0.195
     - -1.5
     - -0.246 (ideal clocks)
     - -
     - -
     - -
   * - ``r27_lane_guides``
     - ``69c9041``
     - global route
     - 122,525
     - -0.335
     - -4.6
     - 0.007 fast
     - 0
     - -
     - 2,741,243
   * - ``r28_ci_guides``
     - ``ea4b00a``
     - CI from a clean clone, guided global placement without timing and scan chains
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r26_base_eco``
     - ``e3ba0a1``
     - detailed route of ``r20``, extracted
     - 122,525
     - -0.991
     - -14.2
     - -0.044 fast
     - -
     - 0 (router)
     - -
   * - ``r26_base_eco``
     - ``e3ba0a1``
     - full route after the repair round (``8_2_eco_route``), extracted
     - 122,525
     - -2.052
     - -32.9
     - -0.041 fast
     - -
     - 0 (router)
     - 2,769,121
   * - ``r26_base_eco``
     - ``e3ba0a1``
     - full route after the sizing round (``8_4_eco_route``), extracted
     - 122,525
     - -1.714
     - -25.6
     - 0.030 fast
     - -
     - 0 (router)
     - -
   * - ``r26_base_eco``
     - ``d66dba4``
     - timing ECO in place, fourth pass (layout of record), extracted
     - 122,525
     - -0.201
     - -0.5
     - 0.055 fast
     - -
     - 0 (router)
     - 2,776,489
   * - ``r26_base_eco``
     - ``e397973``
     - whole sign-off run on the layout of record, not ended at landing
     - 122,525
     - -0.126
     - -
     - met
     - -
     - running
     - -
   * - ``r29_final_layout``
     - ``40a80ae``, ``d66dba4``
     - final revision, detailed route, extracted
     - 142,549
     - -1.955
     - -61.0
     - -0.052 fast
     - -
     - 0 (router)
     - -
   * - ``r30_eco_stages``
     - ``bb1019b``
     - first ECO round in place (``8_1_eco``) on the route of ``r20``, extracted
     - 122,525
     - -0.325
     - -2.1
     - -0.093 fast
     - -
     - 0 (router)
     - 2,774,033
   * - ``r30_eco_stages``
     - ``bb1019b``
     - second ECO round in place (``8_2_eco``), extracted
     - 122,525
     - -0.266
     - -1.3
     - 0.050 fast
     - -
     - 0 (router)
     - 2,775,675
   * - ``r31_rtl_pairing``
     - ``a17b03a``
     - synthesis with arrays mapped word by word; RTL comparison on its unplaced database
     - 121,251
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r32_scan_enable``
     - ``50f040d``
     - sign-off timing groups on the layout of ``r26`` with ``scan_en`` timed in shift
     - -
     - -0.126
     - -
     - 0.184 fast (``scan_en``)
     - -
     - -
     - -
   * - ``r33_rebuild``
     - ``ca406e5``
     - base, clock trees
     - 120,931
     - -0.146
     - -1.4
     - 0.030 fast
     - -
     - -
     - -
   * - ``r33_rebuild``
     - ``ca406e5``
     - base, global route
     - 120,931
     - -0.315
     - -6.5
     - 0.000 fast
     - 0
     - -
     - -
   * - ``r33_rebuild``
     - ``ca406e5``
     - base, detailed route, extracted
     - 120,931
     - -0.605
     - -8.6
     - -0.035 fast
     - -
     - 0 (router)
     - 2,732,900
   * - ``r33_rebuild``
     - ``9be24f4``
     - base, ECO round 1, extracted
     - 120,931
     - -0.125
     - -1.0
     - -0.028 fast
     - -
     - 0 (router)
     - -
   * - ``r33_rebuild``
     - ``9be24f4``
     - base, ECO round 2, extracted
     - 120,931
     - -0.123
     - -0.9
     - -0.014 fast
     - -
     - 0 (router)
     - 2,746,651
   * - ``r33_rebuild``
     - ``f32536d``
     - base, sign-off slack alone
     - 120,931
     - -0.134
     - -
     - -0.0127 fast
     - -
     - -
     - -
   * - ``r33_rebuild``
     - ``ca406e5``
     - final revision, clock trees
     - -
     - -1.442
     - -269.6
     - 0.030 fast
     - -
     - -
     - -
   * - ``r33_rebuild``
     - ``ca406e5``
     - final revision, global route
     - -
     - -0.431
     - -9.4
     - -0.067 fast
     - -
     - -
     - -
   * - ``r33_rebuild``
     - ``ca406e5``
     - final revision, detailed route, extracted
     - -
     - -0.653
     - -23.3
     - -0.184 slow
     - -
     - 0 (router)
     - 3,169,187
   * - ``r33_rebuild``
     - ``f32536d``
     - base, whole sign-off run (SIGNOFF FAIL)
     - 120,931
     - -0.134
     - -
     - -0.0127 fast
     - -
     - 1 (M2.b)
     - 2,746,651
   * - ``r34_scan_enable_tree``
     - ``878fc34``, ``54eb4b2``
     - global route (``7_1_global_route``) from the scan chains database of ``r33``
     - 120,931 (``r33``)
     - -0.372
     - -4.0
     - -0.045 fast
     - 0
     - -
     - 2,730,872
   * - ``r35_rebuild``
     - ``bc7a141`` to ``8230b24``, sign-off ``f6b09a4``
     - base, whole sign-off run (SIGNOFF OPEN)
     - 120,931
     - +0.007
     - 0.0
     - +0.057 fast
     - 0
     - 0
     - 2,754,003
   * - ``r35_rebuild``
     - ``bc7a141`` to ``8230b24``, sign-off ``11d1b44``
     - final revision, ECO round 2; whole sign-off run never ended (session end, no verdict)
     - 141,810 (sign-off count)
     - -0.052 (flow)
     - -0.1 (flow)
     - +0.020 fast (flow)
     - 0
     - -
     - 3,170,758 (global route)
   * - ``r36_clean_clone``
     - ``19836ee``, final revision's sign-off ``21ffdf5``
     - base, ``make signoff`` in a clean clone, whole sign-off run (SIGNOFF OPEN)
     - 120,931
     - +0.007
     - 0.0
     - +0.057 fast
     - 0
     - 0
     - 2,753,655
   * - ``r36_clean_clone``
     - ``19836ee``, final revision's sign-off ``21ffdf5``
     - final revision, ``make signoff`` in a clean clone, whole sign-off run (SIGNOFF OPEN)
     - 141,811
     - +0.059
     - 0.0
     - +0.020 fast
     - 0
     - 0
     - 3,192,506
   * - ``r37_release``
     - ``d785b0f``, release 1.0
     - base, clean clone, record run (SIGNOFF OPEN) and release run (SIGNOFF FAIL on the pending rows)
     - 120,931
     - +0.007
     - 0.0
     - +0.057 fast
     - 0
     - 0
     - 2,753,655
   * - ``r37_release``
     - ``d785b0f``, release 1.0
     - final revision, clean clone, record run (SIGNOFF OPEN) and release run (SIGNOFF FAIL on the pending rows)
     - 141,811
     - +0.059
     - 0.0
     - +0.020 ns
     - 0
     - 0
     - 3,192,506
   * - ``r38_mends``
     - ``4613d1a`` to ``60b59e2``, clean clone
     - final revision to sign-off (SIGNOFF FAIL, slack only); base to its first ECO round, second round crashed in OpenROAD
     - -
     - -0.214 (final, flow report), -0.231 (final, sign-off, SIGNOFF FAIL on slack); +0.027 (base, first ECO round)
     - -0.6 (final)
     - +0.039 ns (final)
     - -
     - -
     - -
   * - ``r39_rebuffer_chains``
     - ``52fa50f`` (RTL of ``4613d1a``), build folder of ``r38``
     - base, ECO rounds to GDS and views, whole sign-off run (SIGNOFF OPEN, ``goals`` only)
     - 121,060
     - +0.030
     - 0.0
     - +0.043 fast
     - 0
     - 0
     - 2,778,102
   * - ``r39_rebuffer_chains``
     - ``52fa50f`` (RTL of ``4613d1a``), build folder of ``r38``
     - final revision, ECO rounds to GDS and views, whole sign-off run (SIGNOFF OPEN, ``goals`` only)
     - 142,150
     - +0.054
     - 0.0
     - +0.008 fast
     - 0
     - 0
     - 3,199,099
   * - ``r40_noise_floor``
     - ``e78ad0b``
     - reference model only: the smallest ``NOISE`` and the spread of the quality figures
     - -
     - -
     - -
     - -
     - -
     - -
     - -

The figures of the latest whole runs (``r39``) are in ``signoff.csv``, which
``signoff run --record`` wrote; those of ``r12`` and ``r13`` are in their
records.

RTL freeze
----------

The RTL was frozen at commit ``88c1cc2`` (``rtl/`` and ``design.json``), the
RTL of runs ``r06`` to ``r17``. The report of run ``r17`` (size 146,139 logic
cells against 62,000, and 77,473 cycles a slot against 63,000) reopened that
freeze for a redesign of the datapath (``r18_unit_table``, ``r19_redesign``).
The RTL was frozen again at commit ``3407c95``, from run ``r20`` to ``r29``, and
is frozen at commit ``ca406e5`` from run ``r33`` on (runs ``r33`` and ``r35``): a register after the burst
bank select for the sign-off slack of ``r26``, one scale-select register a lane,
and the factor job's declaration order. It was changed at ``3ac8bf2`` and
``4613d1a`` for three faults and for a reset-domain crossing found by review
(run ``r38``); that RTL is the one of runs ``r38`` and ``r39``. A change to the RTL needs a reason from
a report, a review or a failing test, written in its commit and in its run record.
