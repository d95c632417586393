Final revision in the frozen floorplan
======================================

This run took the final revision's netlist with the pipelined soft slicer
(run ``r22``) from its global placement in the base's power-grid database
through the base's own stages: placement, clock trees, global and detailed
route, and the ECO stages. The base's outline, pins, macros and grid are
kept by starting from the base's ``4_pdn.odb`` (``make final-place`` and
later targets of ``eco/eco.mk``, commit ``40a80ae`` up to the detailed route,
``d66dba4`` for the ECO stages, six and then four threads).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - Global placement (``r22``)
     - -0.273
     - -9.0
     - -0.277 fast, ideal clocks
   * - Detailed placement
     - -0.140
     - -2.4
     - -0.265 fast, ideal clocks
   * - Clock trees
     - -0.178
     - -1.5
     - +0.031 slow, +0.030 fast
   * - Global route
     - -1.138
     - -38.0
     - -0.096 slow, -0.297 fast
   * - Detailed route, extracted
     - -1.955
     - -61.0
     - -0.066 slow, -0.052 fast
   * - First repair round (``8_1_eco``)
     - +0.07
     - -
     - +0.05, new nets without wire

After the clock tree the final revision read better than the base (-0.178
against -0.420 ns). ``core_clk`` reached its 23,687 registers between 2.881
and 3.531 ns at the slow corner, 0.650 ns of skew, and 2.809 to 3.540 ns
(0.731 ns) once routed. The detailed route ended with no violation after four
iterations (789, 37, 17, 0).

From global route on, the worst paths run into the lanes' pivot registers::

    u_core.u_mac_array.g_lane[0].u_lane.pivot[15]$_DFF_P_/D   -1.95 (VIOLATED)
    u_core.u_mac_array.g_lane[0].u_lane.pivot[24]$_DFF_P_/D   -1.93 (VIOLATED)
    u_core.u_mac_array.g_lane[3].u_lane.pivot[13]$_DFF_P_/D   -1.62 (VIOLATED)

The first repair round found 339 chained rebuffers and changed 1,342 cells.

What failed and what was not run
--------------------------------

The first run of the full route after the repair round (``8_2_eco_route``)
was stopped by the kernel's out-of-memory killer at 19:29, while the base's
sign-off run, an early DRC run of the base, an unintended rebuild of the
base's last stage and this route shared the machine's 47 GB. The ECO stages
were started again from ``8_1_eco`` with four threads and a raised
out-of-memory score, so that this run would be stopped before the base's
sign-off. At 20:03 the restarted route was stopped by hand, in its
first iteration, to leave memory and cores to the base's sign-off run, since
the remaining stages could not end within the session. The full route after
the repair round, the sizing round, the second full route, the timing ECO in
place, the GDS, the views, the own checks and the sign-off of
``signoff/doline_jd_final.toml`` were not run on the final revision. The
final revision's idle-to-full power ratio was not measured.
