Clock tree of the freeze
========================

This run read the ``core_clk`` tree that run ``r20`` built on the placed
freeze, changed how ``flow/scripts/cts.tcl`` places the clock gates, and
built the tree again from the same placed database (``5_4_detail_place.odb``
of ``r20``) with ``FLOW_THREADS=4``. The tree stage took 671 s and the global
route 1,490 s, with other flows running on the same machine.

The tree of run r20
-------------------

The trees were read on ``6_cts.odb`` of ``r20`` with the flow's libraries,
its constraints read again after the tree and placement parasitics, at the
slow corner. Every ``core_clk`` register sits behind exactly one clock gate or
the free-running branch buffer, and the tree builder makes a separate tree for
each gate's output. The two large gated trees set the insertion delay for
everything else, because the builder pads every other branch to match them.

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Gate clock (ns)
     - Buffers, port to register
     - Registers (ns)
   * - ``u_core.array_clk``
     - 9,958
     - 1.179
     - 16 to 17
     - 2.922 to 3.144
   * - ``u_core.response_clk``
     - 6,137
     - 1.164
     - 15 to 16
     - 2.911 to 3.250
   * - free-running branch
     - 1,247
     - none
     - 17 to 18
     - 2.939 to 3.312
   * - ``u_core.pivot_clk``
     - 1,201
     - 1.786
     - 19 to 20
     - 2.983 to 3.311
   * - ``u_core.slicer_clk``
     - 741
     - 2.068
     - 16 to 17
     - 2.860 to 3.056
   * - ``u_core.sequencer_clk``
     - 691
     - 1.692
     - 16 to 17
     - 2.837 to 3.220
   * - ``u_core.output_clk``
     - 270
     - 2.217
     - 16 to 17
     - 2.813 to 3.030
   * - ``u_core_port.descriptor_clk``
     - 94
     - 2.476
     - 19
     - 3.117 to 3.130
   * - 16 tap gates, 32 registers each
     - 512
     - 2.485 to 2.790
     - 21 to 23
     - 3.048 to 3.405

Each gate was placed in the middle of its own registers, so the 23 gates
spread from the tap registers at the west edge (x = 225 to 275 um) to the
output stage at the east edge (x = 2,816 um). The root tree spans that
whole width, and its branch points lie off the gates that matter. The path
to the array gate runs from the port buffer at the north edge to the root
buffer at (1,537, 1,030) um, then west to (1,147, 731) um and back east to the
gate at (1,451, 746) um, through six buffers and a delay buffer, and reaches
it at 1.179 ns. Below the gate, the array tree takes another 1.65 ns over ten
buffers, because the five MAC lanes' registers are spread from x = 22 to
2,877 um. A register 230 um from the gate is reached through branch points
up to 420 um east of it.

The builder padded the small branches with chains of delay buffers (49 for
``core_clk``), one chain for each gate. The tap gates ended up with 19, 20 or
21 buffers ahead of them, a whole buffer (0.11 ns) apart, which put the tap
registers 0.0 to 0.33 ns after the mean. They are the latest sinks of the
die. The earliest are the output stage and sequencer registers (2.81 to 2.86
ns), where the padding fell short. The die corners are no extreme: the 20
registers nearest each corner read 3.16 (south-west), 3.05 (south-east), 3.22
(north-west) and 3.09 ns (north-east) on average.

The SRAM clock pins are hung on the free-running tree as intended, 0.70 to
0.92 ns ahead of the register mean for ``core_clk`` and 0.24 to 0.26 ns for
``fe_clk``.

The port registers stay near their clock's mean, and the port budgets count
from the register nearest that mean, not from the port. The absolute
insertion delay therefore does not reduce a port budget, only a port
register's distance from the mean does.

.. list-table::
   :header-rows: 1

   * - Port group
     - Registers
     - Clock at the registers (ns)
     - Distance from the mean (ns)
     - Setup slack read (ns)
   * - ``sym_*`` out
     - 43
     - 2.957 to 2.974
     - -0.11 to -0.09
     - 2.64 (``sym_valid``)
   * - ``sym_ready`` in
     - 48
     - 2.950 to 2.974
     - -0.12 to -0.09
     - 1.01 (``sym_ready``)
   * - ``tap_*`` in
     - 44
     - 3.101 to 3.229
     - +0.03 to +0.16
     - 3.78 (``tap_re[0]``)
   * - ``tap_ready`` out
     - 1
     - 3.229
     - +0.16
     - 3.42
   * - ``bus_*`` in and out (``bus_clk``)
     - 107
     - 1.073 to 1.109
     - -0.02 to +0.02
     - not read
   * - samples (``fe_clk``)
     - 27
     - 0.973 to 1.142
     - -0.18 to -0.01
     - not read

For example, ``sym_re[0]`` is launched at 2.97 ns and its 4.2 ns output
delay counts from ``u_core.u_remod.chip[3]`` at 3.04 ns, which leaves 3.23 ns
of slack. No port register needs an earlier clock.

The worst setup path (``chip_select[2]`` to ``broadcast_operand_q[7]``,
-0.420 ns) has both registers on the array tree, 1.1 mm apart, and they part
at the array gate. The tree costs that path 0.13 ns: the launch clock with
the late derate minus the capture clock with the early derate minus 0.151 ns
of reconvergence credit. The 300 worst ``core_clk`` paths lose 0.16 ns on
average this way. This is the 5% derate on about 1.6 ns of tree that each
register has to itself, not skew.

Change
------

``cts.tcl`` now places every clock gate of a clock port at the centre of
that port's registers (1,665, 991 um for ``core_clk``, 1,742, 1,580 um for
``bus_clk``), as the specification's gating near the root asks. Each gate
drives its tree through an ``sg13g2_buf_16`` beside it, and its enable wire
is repeated every 400 um from the enable's driver. The root tree then spans
only the gathered gates, and each far branch runs its long wire after its
gate. The builder still pads the small branches, now with delay buffers
beside the gathered gates (35 for ``core_clk``, against 49).

A first build without the enable repeaters cut the insertion delay just as
much, but the tap gates' enables then ran 1.8 to 1.9 mm unbuffered from
``sg13g2_o21ai_1`` drivers, reached the gates with 4.8 to 5.0 ns of slew, and
missed the gating check by up to 1.07 ns. That is beyond the 1 ns within
which the tree stage repairs setup, so repair was skipped::

    cts: setup repair skipped, worst slack -1.076 ns is beyond -1.00 ns
    report: 6_cts slow corner setup WNS -1.076 ns TNS -54.1 ns, hold WNS 0.073 ns

Results
-------

::

    cts: 23 core_clk clock gates at 1664.8 991.0 um, the centre of 20851 registers
    cts: 7 bus_clk clock gates at 1742.0 1580.4 um, the centre of 380 registers
    report: 6_cts slow corner setup WNS -0.416 ns TNS -1.8 ns, hold WNS 0.073 ns
    report: 6_cts fast corner setup WNS 2.795 ns TNS 0.0 ns, hold WNS 0.030 ns
    report: 6_cts core_clk 20851 registers, slow insertion delay 2.555 to 3.035 ns (mean 2.748), skew 0.480 ns
    report: 6_cts core_clk fast insertion delay 1.040 to 1.316 ns, skew 0.277 ns
    report: 6_cts bus_clk 380 registers, slow insertion delay 1.135 to 1.230 ns (mean 1.183), skew 0.096 ns
    report: 6_cts 169278 cells (24161 buffers), 2750150 um2 of standard cells without fill

Global route of the new tree, against run ``r20``::

    report: 7_1_global_route slow corner setup WNS -0.472 ns TNS -19.7 ns, hold WNS 0.022 ns
    report: 7_1_global_route fast corner setup WNS 2.762 ns TNS 0.0 ns, hold WNS -0.113 ns
    report: 7_1_global_route core_clk 20851 registers, slow insertion delay 2.459 to 2.852 ns (mean 2.630), skew 0.393 ns
    report: 7_1_global_route 171091 cells (24869 buffers), 2766559 um2 of standard cells without fill

Global route has no overflow (Metal2 55.13%, Metal3 54.40%, Metal4 22.86%,
Metal5 18.43% of resources, 11.72 m of wire).

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - Run r20
     - This run
   * - Tree, ``core_clk`` slow insertion delay (ns)
     - 2.836 to 3.413 (mean 3.079)
     - 2.555 to 3.035 (mean 2.748)
   * - Tree, ``core_clk`` skew, slow and fast (ns)
     - 0.576, 0.276
     - 0.480, 0.277
   * - Tree, ``bus_clk`` skew, slow (ns)
     - 0.068
     - 0.096
   * - Tree, setup WNS and TNS (ns)
     - -0.420, -1.8
     - -0.416, -1.8
   * - Tree, hold WNS slow and fast (ns)
     - 0.052, 0.030
     - 0.073, 0.030
   * - Tree, cells (buffers), area (um2)
     - 169,175 (24,050), 2,747,562
     - 169,278 (24,161), 2,750,150
   * - Global route, ``core_clk`` slow insertion delay (ns)
     - 2.660 to 3.302 (mean 2.890)
     - 2.459 to 2.852 (mean 2.630)
   * - Global route, ``core_clk`` skew, slow and fast (ns)
     - 0.642, 0.269
     - 0.393, 0.210
   * - Global route, setup WNS and TNS (ns)
     - -0.541, -8.1
     - -0.472, -19.7
   * - Global route, hold WNS slow and fast (ns)
     - -0.013, -0.146
     - 0.022, -0.113
   * - Global route, cells (buffers), area (um2)
     - 170,905 (24,688), 2,762,839
     - 171,091 (24,869), 2,766,559

The stage reports load both corners in one session. ``make clock-report``
reads each corner in a session of its own, with placement parasitics, and
gives the late arrival of the rising edge at the registers of each clock. The
``shift`` mode reads the same figures as ``func`` in both runs, since the
shift constraints change the periods and the case analysis, not the tree.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Run r20: min, mean, max (ns)
     - Skew (ns)
     - This run: min, mean, max (ns)
     - Skew (ns)
   * - ``core_clk``, slow
     - 2.841, 3.099, 3.438
     - 0.597
     - 2.567, 2.761, 3.040
     - 0.473
   * - ``core_clk``, fast
     - 1.292, 1.406, 1.605
     - 0.313
     - 1.159, 1.251, 1.463
     - 0.305
   * - ``fe_clk``, slow
     - 0.938, 1.158, 1.270
     - 0.332
     - 0.938, 1.158, 1.270
     - 0.332
   * - ``fe_clk``, fast
     - 0.450, 0.545, 0.611
     - 0.162
     - 0.450, 0.545, 0.611
     - 0.162
   * - ``bus_clk``, slow
     - 1.057, 1.099, 1.128
     - 0.072
     - 1.132, 1.191, 1.241
     - 0.109
   * - ``bus_clk``, fast
     - 0.467, 0.487, 0.500
     - 0.033
     - 0.502, 0.529, 0.552
     - 0.050

The array and response gates now get the clock at 0.69 ns instead of 1.18
ns, through four buffers. The tap registers read 2.75 to 2.86 ns, within
the spread of the large trees, so the late tail is gone. The skew that is
left, 0.48 ns, lies inside the large trees themselves (response 2.54 to 2.88
ns) and in the sequencer branch (up to 3.01 ns). The port registers moved
with the rest: ``sym_*`` now read 2.753 to 2.769 ns against a mean of 2.732
ns, and ``tap_*`` 2.782 to 2.911 ns, so the output registers lost about 0.13
ns of their lead on the mean, against the 2.64 ns of slack read before.

Setup after the tree is unchanged at -0.416 ns. The worst path keeps its
0.12 ns loss to the derates: the shorter root also shortened the part that
both registers share, so the reconvergence credit fell from 0.151 to 0.120
ns. A larger gain needs the registers of one path closer together on the
tree, which this change does not give.

At global route the worst slack is 0.069 ns better and hold is better at
both corners, but TNS is 11.6 ns worse. Of the 224 violating endpoints among
the 300 worst of each path group, 119 start at ``u_core.u_response.outer_row`` and reach the
response builder's field lanes, with -15.2 ns between them (43 endpoints and
-1.3 ns in run ``r20``). The tree costs these paths 0.11 to 0.14 ns in both
runs, and after the tree they read alike in both (worst -0.010 ns), so the
loss arises in the global-route stage, with its routed wires and its setup
repair. Why that stage left more of these paths failing was not found.

On the routed database of run ``r20`` (``7_2_route.odb``, before the ECO
stages) with its extracted parasitics, ``make clock-report`` read::

    clock_tree: func slow core_clk 20851 registers, insertion delay min 2.820 mean 3.105 max 3.424 ns, skew 0.604 ns
    clock_tree: func slow fe_clk 253 registers, insertion delay min 0.958 mean 1.311 max 1.644 ns, skew 0.686 ns
    clock_tree: func fast core_clk 20851 registers, insertion delay min 1.214 mean 1.324 max 1.516 ns, skew 0.302 ns
    clock_tree: func fast fe_clk 253 registers, insertion delay min 0.419 mean 0.574 max 0.735 ns, skew 0.316 ns

The ``fe_clk`` skew doubles from the tree (0.332 ns) to the routed layout,
with the latest register at ``u_burst0.write_data_q[7]``. This change leaves
that tree as it was, and the cause was not looked for.

``make clock-report`` fails as it must on a parasitics folder that does not
exist (every session prints ``parasitics missing`` and the target ends with
``clock_tree: FAIL``), on a constraint file that adds a clock on ``sym_ready``
(``no register found for probe_clk``) and on a clock name that the shift
constraints do not define (``no section for test_clk``).

Not run
-------

No detailed route, extraction, ECO stage or sign-off was run on the new tree,
so ``make clock-report`` read it with placement parasitics only. The change also moves the
``bus_clk`` gates, which were already within 200 um of their centre, and
puts a buffer after each of them. This adds 0.09 ns to that clock's
insertion delay and 0.03 ns to its skew.

Outcome
-------

The change was not adopted. Setup after the tree stayed at -0.416 ns, the
global route's TNS came out worse (-19.7 against -8.1 ns), and the routed
base of run ``r20`` would have had to be built again from its tree. The
commit after the merge puts ``cts.tcl`` back to the tree of run ``r20``; the
figures above rebuild from commit ``6612c56``.
