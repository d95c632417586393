Placement on the sized outline
==============================

Commit ``6fc8d3e`` (slicer and remodulator rewritten without function-local
values in the next commit, with no change of function) was synthesized and
placed with ``make place`` on the outline of ``flow/settings.tcl``,
3144 by 2096 um. The outline is sized for the final revision at 54% from the
base netlist, with the scan and tie-cell growth measured in run ``r02`` (1.184)
and the plan's 8% for the soft pilots, because the final revision's RTL change
is not written yet.

::

    cell_count: 155472 logic cells (21717 flops), 2281817 um2, besides 171779 buffers and 9 macros
    report: 5_1_global_place setup WNS -4.223 ns TNS -5613.7 ns at the slow corner
    report: 5_4_detail_place setup WNS -4.254 ns TNS -6759.6 ns at the slow corner
    report: 5_4_detail_place hold WNS -0.255 ns at the fast corner, before the clock tree
    resize: setup repair skipped, worst slack -4.278 ns is beyond -1.00 ns
    check_floorplan: PASS utilization 51.0% within 5.0 points of 54.0%
    check_floorplan: 55 passed, 0 failed

The pipelining of run ``r02``'s worst paths took the worst slack from
-11.8 ns to -4.25 ns, still 51% of the period, so the trial is not within the
5% that was asked. Setup repair is skipped by rule beyond -1 ns, because
paths that miss by half a period need pipeline stages in the RTL.

Lane count
----------

A generic Yosys synthesis of the same RTL with the lane count as its only
change gave 121,930 cells at five lanes and 137,115 at six. Five lanes are
kept: they are nearer the planned 31,000 cells, and the RTL takes fewer cycles
at five lanes (77,292 against 80,693 at commit ``fea857a``).

What is open
------------

* Size: 155,472 logic cells against the 62,000 ceiling. The five lanes are
  about 68,000 generic cells, the response builder 29,000 and the pivot unit
  6,300. The shared pivot-scaling unit (about 8,700 cells) needs the factor
  job to allow two more cycles in its chain, and the response builder needs
  its intermediates in an SRAM.
* Timing: -4.25 ns. The worst groups are listed in ``r03_worst_paths.txt``.
