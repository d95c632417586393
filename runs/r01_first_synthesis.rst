First synthesis of the full RTL
===============================

The first synthesis of the complete RTL (all units, nine macros, five lanes)
with OpenROAD-flow-scripts and the slow library gave::

    cell_count: 174421 logic cells (18968 flops), 2351980 um2, besides 189489 buffers and 9 macros

This is 2.8 times the locked ceiling of 62,000 logic cells and 5.6 times the
planned 31,000. A generic Yosys synthesis with the hierarchy kept shows where
the cells are:

.. list-table::
   :header-rows: 1

   * - Module
     - Generic cells
     - Flops
   * - ``jd_response``, including 64 rounding shifters
     - about 69,000
     - 7,603
   * - ``jd_mac_lane``, each of five
     - about 12,900
     - 1,568
   * - ``jd_pivot``
     - 13,492
     - 1,211
   * - ``jd_sequencer`` and its job engines
     - about 9,800
     - 350
   * - ``jd_remod``
     - 3,759
     - 535

The response builder forms the correlation blocks with sixteen parallel
datapaths and a rounding shifter for every element, each lane has its own
variable rounding shifters and pivot scaling multiplier, and the pivot unit
computes in few cycles. None of this is needed at the throughput that the
cycle schedule asks of these units.

The fix is in the RTL: a serial response builder, constant or shared rounding
shifts, one scaling unit shared by the lanes, and an iterative pivot unit. The
lane count is decided on the reduced netlist, so the six-lane count is taken
then.
