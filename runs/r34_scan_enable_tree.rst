Scan enable tree
================

On the layout of run r33 the shift mode failed setup by -14.666 ns at the slow
corner, from ``scan_en`` into 7,954 scan enable pins. The flow holds setup from
``scan_en`` false, so the fanout repair inside timing-driven global placement
buffered the net to the fanout limit of 8 with no regard to delay, and it
strung the 21,493 scan enable pins (21,463 on scan flops, 30 on clock gates)
along 3,304 ``sg13g2_buf_1`` cells. The worst path passed 88 of them, about
0.4 ns each. Hold repair at the clock tree then put ``hold83513``
(``sg13g2_dlygate4sd3_1``) on the port net, in front of every pin, because
the pins next to the root met hold by only 0.121 ns at the fast corner (after
the resize stage, ideal clocks).

Fix
---

``resize.tcl`` now rebuilds the net before ``repair_design`` (commit
``878fc34``). It removes every buffer in the ``scan_en`` cone that drives only
scan enable pins and other such buffers, with an explicit list for
``remove_buffers``. It then splits the pins by recursive bisection, across the
longer side of each bounding box, into groups of at most 8, and places a
buffer at the centre of each group. The same is repeated on the buffers, level
by level, up to one root on the port net. Each buffer is sized by the half
perimeter of its group (``sg13g2_buf_2`` below 100 um up to ``sg13g2_buf_16``
above 800 um). ``repair_design`` then finds every net of the tree within the
fanout limit and only adds one repeater on the root's net.

``cts.tcl`` and ``global_route.tcl`` hold the trunk nets of the tree (every
net above a leaf net) with ``set_dont_touch`` while ``repair_timing -hold``
runs, and release them after (commit ``54eb4b2``). Hold repair walks a
failing path from its start and puts its delay cells on the first nets that it
may buffer, which on ``scan_en`` begin with the port net. With the trunk held
the cell goes on the leaf net in front of the pins that fail.

Two other ways were weighed and not run. ``repair_design -buffer_gain`` runs
an early sizing round over every net of the design, and its gain buffering
groups a net's loads by required time, not by location, so with setup from
``scan_en`` false it would group pins from all over the die (read in the
resizer's source). A setup bound on ``scan_en`` in the flow would give
``repair_timing`` 21,493 failing endpoints behind a 90-stage chain, and at
-13 ns the worst slack is beyond the flow's setup repair limit of 1 ns, so
``resize.tcl`` would skip setup repair for the whole design.

Trial
-----

The changed resize stage ran on the scan chains database of run r33 in
``/var/cache/doline-jd/scantree`` at 4 threads (84 s), followed by the
detailed placement (126 s), clock tree (303 s) and global route (1,014 s)
stages of the branch::

    scan_enable_tree: 3305 repeaters on scan_en removed
    scan_enable_tree: 21493 scan enable pins on the port net
    scan_enable_tree: level 0 has 2687 buffers
    scan_enable_tree: level 1 has 336 buffers
    scan_enable_tree: level 2 has 42 buffers
    scan_enable_tree: level 3 has 6 buffers
    scan_enable_tree: level 4 has 1 buffers
    hold: 387 scan_en trunk nets held
    report: 6_cts slow corner setup WNS -0.146 ns TNS -1.4 ns, hold WNS 0.044 ns
    report: 7_1_global_route slow corner setup WNS -0.372 ns TNS -4.0 ns, hold WNS -0.017 ns
    report: 7_1_global_route fast corner setup WNS 2.626 ns TNS 0.0 ns, hold WNS -0.045 ns

The resize stage run twice gave byte-identical databases. The figures below
were read with OpenSTA in sessions of their own, on placement estimates, with
the shift constraints after the resize stage (ideal clocks) and after the
clock tree and global route (propagated clocks), and with the flow's own
constraints for ``func``, whose global route figures are the stage's own
report on global-route parasitics. Setup is at the slow corner and hold at the
fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chain (r33)
     - Tree (this run)
   * - Buffers on ``scan_en``
     - 3,305
     - 3,073
   * - Buffer levels
     - 89
     - 6
   * - Worst ``scan_en`` arrival after the 16 ns tester delay, resize (ns)
     - 35.489
     - 3.232
   * - Shift setup from ``scan_en``, resize (ns)
     - -13.124
     - 19.185
   * - Shift setup from ``scan_en``, clock tree (ns)
     - -14.583
     - 17.804
   * - Shift setup from ``scan_en``, global route (ns)
     - -14.441
     - 17.779
   * - Shift hold from ``scan_en``, clock tree (ns)
     - 0.240
     - 0.730
   * - Delay cells on ``scan_en`` after the clock tree
     - 1, at the root
     - 0
   * - Flow ``func`` setup WNS and TNS, resize (ns)
     - 0.000, 0.000
     - 0.000, 0.000
   * - Flow ``func`` setup WNS and TNS, clock tree (ns)
     - -0.146, -1.4
     - -0.146, -1.4
   * - Flow ``func`` setup WNS and TNS, global route (ns)
     - -0.315, -6.5
     - -0.372, -4.0
   * - Flow ``func`` hold, global route, fast (ns)
     - 0.000
     - -0.045
   * - Hold cells, clock tree
     - 552
     - 462
   * - Standard-cell area, clock tree (um2)
     - 2,716,135
     - 2,720,943
   * - Wire length (HPWL) after detailed placement (um)
     - 6,988,008
     - 7,057,936
   * - Global route wire length (um), overflow
     - 11,272,939, 0
     - 11,409,588, 0

The tree costs 4,808 um2 of cell area (0.18%) at the clock tree and 1.2% more
routed wire. With the functional constraints alone, worst setup slack read
0.0002 ns on both resize databases. The tree came through detailed placement,
the clock tree and global route unchanged (3,073 buffers, 6 levels, no delay
cell and no antenna diode on it).

The ``func`` figures after global route moved both ways: setup WNS 57 ps worse
and TNS 2.5 ns better. The worst setup endpoints are in the MAC lanes and the
fast hold misses are at the ``u_burst1`` SRAM address pins (``A_ADDR[4]``,
-0.045 ns), none of them on ``scan_en``. The hold repair of that stage
inserted no cell in either run (RSZ-0064), and its misses are left to the ECO
rounds. These differences come with the new placement of some 3,000 buffers
and were not traced further.

The held trunk was tried on the clock tree database of this run with the
minimum ``scan_en`` delay pulled in by 0.75 ns, so that 7 scan enable pins
failed hold. Plain ``repair_timing -hold -hold_margin 0.03`` put its cells on
two trunk nets, one of them ``scan_en`` itself. With the trunk held it put
three cells on leaf nets and none on the trunk. In the unchanged constraints no
scan enable pin needed hold repair (0.730 ns worst).

Not run
-------

Detailed route, the ECO rounds, extraction and sign-off were not run on this
layout, so the shift row in ``signoff/pending`` stays until a whole sign-off
run reads it.
The hold repair of the ECO rounds (``eco_round.tcl``) does not hold the trunk.
Global placement still builds the chain, so the CI database after the scan
chains carries it. CI judges no slack there.
