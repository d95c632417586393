CI from a clean checkout
========================

``.ci/run`` was run with an empty ``HOME`` in a fresh checkout of the commit
that follows ``ee0b590`` (the same RTL as run ``r03`` with the slicer and
remodulator rewritten without function-local values). It passed the
sign-off checks lock, design and bench, synthesized, placed and passed the
floorplan check and the early sign-off. It took about 42 minutes on 8
threads, against the 20 minutes aimed at, mostly synthesis and placement of a
netlist 2.5 times its planned size.

::

    cell_count: 155054 logic cells (21717 flops), 2282393 um2, besides 171371 buffers and 9 macros
    report: 5_1_global_place setup WNS -4.339 ns TNS -5213.5 ns at the slow corner
    report: 5_4_detail_place setup WNS -4.685 ns TNS -6420.2 ns at the slow corner
    report: 5_4_detail_place hold WNS -0.258 ns at the fast corner, before the clock tree
    check_floorplan: PASS core_clk chains are balanced (lengths 3514 3514 3514 3514 3514 3514)
    check_floorplan: 55 passed, 0 failed

The worst slack is 0.43 ns worse than in run ``r03`` on the same outline; the
rewritten slicer and pilot table change the placement, and the worst group is
still inside the response builder.
