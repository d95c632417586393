Lane guides in global placement
===============================

In the placement of the freeze (run ``r20``, ``runs/layout_placed.png``) the
MAC lanes are spread along the middle band, some of them in separate clusters,
and the response builder covers the north half. This run measured what that
costs on the worst setup paths of ``r20``'s global-route database and tried
square guides for the lanes in global placement.

Worst paths after global route
------------------------------

``flow/scripts/lane_paths.tcl`` and ``flow/scripts/lane_clusters.py``, the
two steps of ``make lane-paths``, were run on a copy of ``r20``'s
``7_1_global_route.odb``. The first routes the database again with the
global-route stage's layers and adjustments, because guides read back carry
no parasitics. That route reads worse than the stage's own report (WNS -0.680
ns, TNS -18.6 ns against -0.541 ns and -8.1 ns), and the figures below are
from it. The 400 worst paths, grouped by the units of their start and end
registers, with the summed Manhattan length from pin to pin along each path::

       paths  worst ns  median um  max um  start -> end
          23    -0.680       5532    5642  mac_array -> mac_array
         133    -0.408       1277    1912  response -> response
          55    -0.366       1210    2495  lane 3 -> lane 3
          42    -0.198       1456    1606  lane 2 -> lane 2
           6    -0.123       1632    1913  lane 0 -> writer
          45    -0.091       1446    1950  lane 1 -> lane 1
          38    -0.068       1333    2449  lane 4 -> lane 4
          18    -0.036       1075    2350  lane 0 -> lane 0

Paths inside one lane are 198 of the 400. The lanes' registers were binned at
50 um, and touching bins with at least three registers form a cluster that
counts when it holds 5% of the lane. Lanes 2 and 3 have three clusters each,
lane 1 two, and the 90% range of every lane spans 0.9 to 2.2 mm in x. Of the
198 lane paths, 45 stay in one cluster (median 0.9 mm of wire), 30 go between
two clusters (median 1.5 mm) and 123 have an end outside every dense cluster
(median 0.8 to 2.2 mm by lane). Every one of lane 3's 55 paths has an end in
the sparse spread between its clusters.

The response builder's own paths are the second group. No path from the
response builder to a lane is among the 400, and the 10 paths from lanes into
the builder have a worst slack of -0.077 ns, so the builder's misses are in
its own paths, not in its paths to the lanes. The worst of those internal
paths passes 45 rebuffers chained at one spot, and the two worst paths of lane
3 pass 30 each. These chains are left by the repair rounds, not by the
placement.

The worst group is the burst read select. It starts at ``chip_select`` by the
south burst pair, climbs to the north pair and returns to
``broadcast_operand_q`` beside the lanes, 5.5 mm in all. That logic belongs
to the array's buses, not to a lane, so the guides below do not hold it. It
moves only as the lanes move.

Guides
------

``flow/scripts/lane_guides.tcl``, which ``global_place.tcl`` sources, gives
every gate the unit of the registers that it feeds: a gate that feeds only one
lane's registers belongs to that lane, and a gate that feeds two units is
shared. On the freeze's netlist that puts 12,163 to 14,294 cells and 202,668 to
216,997 um2 into each lane. Each lane gets a square region for its registers
and gates, sized for the largest lane at 55% fill (628 um a side). The squares
stand in two rows above the south macros, centred on the lanes' centre of the
floorplan and clear of the burst column, with lanes 0 and 1 above their
substitution partners 2 and 3 and lane 4 in the north middle. The south middle
stays open for the array's shared registers. The floorplan, pins, macros and
grid are not touched.

The first try placed for timing inside the regions. Its first timing-driven
round inserted its buffers and then stopped in the resizer after 28 minutes::

    [INFO RSZ-0038] Inserted 17531 buffers in 3193 nets.
    [CRITICAL RSZ-2008] buffering pin _330854_/Y: wire step options empty

The global placer places the cells of each region as a separate group inside
it and keeps every other cell out, and its resizer stopped with an internal
error on that placement. The stage now places in two passes. A first pass
without timing arranges each lane inside its region and stops at 50%
overflow. The regions are then removed, and the stage's own timing-driven
placement starts from that arrangement (``-skip_initial_place``). The guides
therefore only set the start, and no later stage sees them.

Result at global placement
--------------------------

The stage was run with ``FLOW_THREADS=4`` on copies of ``r20``'s
``1_synth.v`` and ``4_pdn.odb``, whose stamps match this branch, by
``openroad`` with the environment of ``flow/flow.mk``. The report is
``flow/scripts/report.tcl`` on that database, and the lane figures come from
the two steps of ``make lane-paths`` on both databases::

    report: 5_1_global_place setup WNS -0.373 ns TNS -6.6 ns at the slow corner
    report: 5_1_global_place hold WNS -0.271 ns at the fast corner, before the clock tree

.. list-table::
   :header-rows: 1

   * - Global placement
     - ``r20``
     - This run
   * - Setup WNS (ns)
     - -0.556
     - -0.373
   * - Setup TNS (ns)
     - -10.3
     - -6.6
   * - Failing endpoints
     - 84
     - 53
   * - Hold WNS (ns), fast corner, ideal clocks
     - -0.283
     - -0.271
   * - Wire length (HPWL, m)
     - 6.65
     - 6.36
   * - Clusters of lanes 0 to 4
     - 1, 1, 3, 3, 1
     - 1, 1, 1, 1, 1
   * - Widest lane, 90% of its registers in x (um)
     - 2,155 (lane 3)
     - 1,134 (lane 1)
   * - Lane-internal paths among the 400 worst, worst slack (ns)
     - 162, -0.556
     - 95, -0.099
   * - Run time
     - about 20 min, 8 threads
     - 36 min 44 s, 4 threads

``runs/r27_global_place.png`` shows this placement, each lane whole. The
lanes drift from their squares in the free pass (lane 1 to the east, lane 4
to the north) but none splits. The worst groups are now elsewhere::

       paths  worst ns  median um  max um  start -> end
          18    -0.373       1966    2114  lane 2 -> response
         175    -0.232       2290    2515  writer -> sequencer
          12    -0.120       1667    1718  lane 1 -> response
          16    -0.099       1214    1943  lane 2 -> lane 2

The response builder was pushed out of the lanes' block and now forms two
clusters, 57% of its registers south of the lanes and 41% in the north-east.
Its own paths pass (+0.348 ns worst), but the paths from lanes into it and the
writer's paths to the sequencer are the new worst groups. The burst read
select, the worst group of ``r20``, passes at +0.331 ns.

Result at detailed placement
----------------------------

The scan-chain, resize and detailed-placement stages then ran on that
database with their own scripts at ``FLOW_THREADS=4`` (5.5 minutes for the
three), and ``report.tcl`` and ``make lane-paths`` read the result, as they
read ``r20``'s copy::

    report: 5_4_detail_place setup WNS -0.195 ns TNS -1.5 ns at the slow corner
    report: 5_4_detail_place hold WNS -0.246 ns at the fast corner, before the clock tree

.. list-table::
   :header-rows: 1

   * - Detailed placement
     - ``r20``
     - This run
   * - Setup WNS (ns)
     - -0.333
     - -0.195
   * - Setup TNS (ns)
     - -5.0
     - -1.5
   * - Failing endpoints
     - 76
     - 33
   * - Hold WNS (ns), fast corner, ideal clocks
     - -0.263
     - -0.246
   * - Clusters of lanes 0 to 4
     - 1, 2, 3, 3, 1
     - 1, 1, 1, 2, 1
   * - Worst group
     - burst read select, -0.333
     - lane 1 internal, -0.195

Lane 1 is the worst group after detailed placement (48 paths, -0.195 ns).
It kept a single cluster, but 31 of those paths have an end outside it, in
the east part that the free pass stretched to 1.1 mm. The writer's paths to
the sequencer come back to -0.032 ns, and the burst read select passes at
+0.105 ns, its wire down from 6.1 to 4.1 mm.

After the clock trees
---------------------

``flow/scripts/cts.tcl`` then built the trees on that database at
``FLOW_THREADS=4`` in 3.5 minutes::

    report: 6_cts slow corner setup WNS 0.003 ns TNS 0.0 ns, hold WNS 0.068 ns
    report: 6_cts fast corner setup WNS 2.697 ns TNS 0.0 ns, hold WNS 0.030 ns
    report: 6_cts core_clk 20851 registers, slow insertion delay 2.844 to 3.474 ns (mean 3.122), skew 0.630 ns
    report: 6_cts core_clk worst clock slew 0.391 ns at clkbuf_leaf_6_u_core.slicer_clk/A

Setup is met after the trees on placement parasitics, where ``r20`` missed by
0.420 ns (TNS -1.8 ns), and hold is met at both corners as before. The
core_clk skew is 0.054 ns larger and the worst clock slew rose from 0.257 ns
to 0.391 ns. The taps macro's 32 read outputs now reach their capture
registers through other cells, where ``r20`` had one such load.

Global route
------------

``flow/scripts/global_route.tcl`` then routed the tree database at
``FLOW_THREADS=4`` in 13.5 minutes. The first route has no overflow (Metal2
54.0%, Metal3 52.1%, Metal4 22.4%, Metal5 16.9% of resources, 11.27 m of wire
against 11.65 m in ``r20``), and after the stage's repairs::

    global_route: 0 nets over the antenna ratio after repair
    report: 7_1_global_route slow corner setup WNS -0.335 ns TNS -4.6 ns, hold WNS 0.057 ns
    report: 7_1_global_route fast corner setup WNS 2.636 ns TNS 0.0 ns, hold WNS 0.007 ns
    report: 7_1_global_route 169090 cells (22598 buffers), 2741243 um2 of standard cells without fill

.. list-table::
   :header-rows: 1

   * - Global route
     - ``r20``
     - This run
   * - Setup WNS (ns), slow corner
     - -0.541
     - -0.335
   * - Setup TNS (ns), slow corner
     - -8.1
     - -4.6
   * - Hold WNS (ns), fast corner
     - -0.146
     - 0.007
   * - Overflow
     - 0
     - 0
   * - Standard-cell area (um2)
     - 2,762,839
     - 2,741,243
   * - Chained rebuffers left to the routed round
     - 117
     - 119

Not run
-------

Detailed route, the ECO stages and sign-off of the guided placement were not
run in this record, and neither was the final revision's placement
with the guides. ``r20``'s time for the global placement stage is read from
the file times of its grid and placement logs (12:29:55 and 12:50:18), at
twice the threads, so the cost of the two passes is known only roughly. Most
of this run's time was the first timing-driven round (about 30 minutes). The
unguided stages were not rerun here, so the comparison rests on ``r20``'s own
databases and reports.
