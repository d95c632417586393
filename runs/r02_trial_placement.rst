Trial placement of the full RTL
===============================

This trial placed the complete RTL as it stood at about 01:06 (all units, nine
macros, scan flops), synthesized at 185,185 logic cells, on an enlarged outline
of 2990 by 1993 um so that the netlist fits. Setup repair was skipped, because
the failing paths are longer than one period and repair does not converge on
them. The figures come from ``flow/scripts/report.tcl``::

    report: 5_1_global_place setup WNS -11.424 ns TNS -43205.4 ns at the slow corner
    report: 5_4_detail_place setup WNS -11.787 ns TNS -45638.9 ns at the slow corner
    report: 5_4_detail_place hold WNS -0.263 ns at the fast corner, before the clock tree

The scan-replaced cell area was 2,971,222 um2, 62.0% of the free core area on
that outline. The eight chains came out as six core_clk chains of 3375 to 3376
flops, one fe_clk chain of 253 and one bus_clk chain of 380, and the floorplan
check passed every item except utilization. ``signoff run --early`` on this
database passed lock, sdc, constrained and exceptions (all 16 exceptions match
paths).

The worst paths, after detailed placement, grouped by unit:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Endpoints
     - From, to
     - Cause
   * - -11.8
     - 22
     - sequencer segment, remodulator pilot chip
     - chip index arithmetic, window select, a 16-term sum and rotation in one cycle
   * - -10.8
     - 1,280
     - lane result, response builder sums
     - lane outputs accumulated without a register
   * - -7.2
     - 240
     - inside the pivot unit
     - variable shifts in the iteration
   * - -7.1
     - 1,742
     - inside the response builder
     - a 16-term tree in one cycle
   * - about -4
     - over 3,300
     - operand select, lane multiplier
     - operand select and the 12 by 12 multiply in one cycle
   * - -4.2 to -3.1
     - 10 to 76 a macro
     - sequencer, SRAM wrapper address registers
     - address generation combinational from sequencer state

The trial decided three things. The SRAM requests are now registered after
arbitration in the core, the lane buses are registered before fan-out, and the
remodulator sum is a balanced tree of constant terms. The response builder and
the lanes need a register between them and a much smaller datapath, which is
the area work of the next runs. The edge-row arrangement of the macros needs a
die at least 1987 um wide, so u_pilots stands on its side on the east edge and
u_taps sits beside u_factor1. Core-wide Metal5 straps parallel to the Metal1
rails cut the rails off from TopMetal1 (PDN-0179), so Metal5 straps are placed
over the SRAMs only.
