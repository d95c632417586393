Hand-off views and their checks
===============================

This run completed the hand-off views and checked each of them against the
layout it came from. No final database of the frozen RTL exists yet, so the
views were built and checked on the final database of run ``r15`` (old RTL
``88c1cc2``, die 3,241.6 x 2,167.8 um), copied with its two SPEF files and its
GDS into a build folder of its own. The pinout comparison ran on the
power-grid databases of both revisions of the freeze (base ``build/flow``,
final ``build/eco/layout``), whose pins and grid no later stage changes.
Every command ran with two threads.

Views
-----

``make views FLOW_THREADS=2`` (with ``-o`` on ``final.odb`` and ``final.gds``,
so that make took the copied database as built) ran six OpenROAD sessions in
7 min 50 s: a model session per corner, and a constraint session per mode and
corner. It wrote the GDS copy, the abstract, both models, the netlist, both
SPEF files, the four resolved SDC files and the pin-order file::

    pin_order: 67 pins on the west edge
    pin_order: 79 pins on the north edge
    pin_order: 44 pins on the east edge
    pin_order: 18 pins on the south edge
    pin_order: .../build/flow/views/doline_jd.pins written, 208 pins

The constraints are written per corner because sign-off picks the reference
register of each port budget at each corner from the extracted layout. On this
layout the three reference registers differ between the slow and the fast
corner in both modes (for ``core_clk``, ``u_core.u_pivot.pivots[56][14]`` at
the slow corner and ``pivots[57][4]`` at the fast one).

Output load counted twice
-------------------------

The first Liberty check failed at every output of the slow model, by 80 to
92 ps, while every input agreed within 21 ps::

    check_liberty: MISMATCH sym_valid max: model 4.505 ns, layout 4.413 ns, +0.091 ns
    check_liberty: MISMATCH sym_valid min: model 4.408 ns, layout 4.327 ns, +0.081 ns
    check_liberty: slow corner, 203 ports, largest difference 0.101 ns, tolerance 0.050 ns

A model written without the functional constraints gave the same tables, so
the constraints' exceptions were not the cause. One written from a session
without ``set_load`` on the output was 92 ps lower at 23.4 fF and matched the
flat arrival (4.413 ns at 24.1 fF). ``write_timing_model`` builds each
clock-to-output table from the arrival at the port, which already carries the
output load, and then adds the driver's delay into the table's load again.
``views.tcl`` now sets ``set_load`` aside while it reads the constraints, as it
already did for ``set_driving_cell``. The models that run ``r15`` handed over
had the error too.

.. list-table::
   :header-rows: 1

   * - ``sym_valid`` rising, table value at 23.4 fF
     - Model of ``r15``
     - Model of this run
     - Difference
   * - Slow corner
     - 4.502 ns
     - 4.410 ns
     - 92 ps
   * - Fast corner
     - 1.882 ns
     - 1.844 ns
     - 38 ps

With the fix the check reads 4.413 ns on the model and 4.413 ns on the layout
for ``sym_valid`` at the slow corner, and 1.844 ns on both at the fast corner.

Checks of the views
-------------------

``make check-views FLOW_THREADS=2`` took 2 min 29 s::

    check_lef: 210 pins with 294 shapes compared
    check_lef: Metal1 used over (10.08 11.12) to (3231.36 2154.82) um, 100.0% under obstructions
    check_lef: TopMetal1 used over (30.98 10.71) to (3218.18 2155.23) um, 100.0% under obstructions
    check_lef: PASS
    check_liberty: MISMATCH fe_rst_n setup: model 0.736 ns, layout 0.802 ns, -0.066 ns
    check_liberty: slow corner, 203 ports, largest difference 0.066 ns, tolerance 0.050 ns
    check_liberty: FAIL
    check_liberty: fast corner, 203 ports, largest difference 0.014 ns, tolerance 0.050 ns
    check_liberty: PASS

The recovery time of ``fe_rst_n`` is the one figure over the tolerance. The
same two sessions with no port driver and a zero input slew agreed within 1 ps
at every port (0.6076 ns in both views for ``fe_rst_n``), so the model is exact
at the conditions it was written for. Its input checks are single values taken
at zero input slew, and it holds each input's net as one capacitance. The
``fe_rst_n`` net carries 102 fF, the largest load of any port, and
``sg13g2_buf_4`` adds 194 ps to the worst recovery path through the routed
net but 128 ps into the lumped load. The check stays at 50 ps and fails here. The
integration notes tell the chip team to allow for the difference. The
recovery times of the resets were compared as such, because the block's
constraints bound the resets only by ``set_max_delay -ignore_clock_latency``,
under which the model's arcs, which count from the clock pin, read about 1 ns
short (0.311 ns against 1.298 ns for ``bus_rst_n`` in a trial of the check
with that bound). Their removal checks were left out on both sides, since the
constraints skip hold on the resets and the model has no hold arc for them.

Pinout of the freeze
--------------------

The abstract and pin order of both revisions' power-grid databases, written
with ``write_abstract_lef -bloat_occupied_layers`` and
``flow/scripts/pin_order.tcl``, compared equal::

    pinout_compare: pin order, 208 pins in the base revision, 208 in the final
    pinout_compare: LEF, 210 pins with 290 shapes in the base revision, 210 with 290 in the final
    pinout_compare: outline 3082.300 by 2054.900 um and every pin equal
    pinout_compare: PASS

The 290 shapes are the 208 signal pins and 41 TopMetal1 straps of each supply
net. The integration notes take the pin table from these files.

Checks on broken views
----------------------

``make test-view-checks`` wrote copies of the views with ``bus_req`` moved by
0.48 um, ``scan_out[7]`` left out of the pin order, ``sym_ready`` turned into
an output, the Metal3 obstruction left out and 0.2 ns added to the setup time
of ``tap_re[0]``, and every check failed on them as it should::

    pinout_compare: pin order bus_req: base north 56 Metal2 (1636.320 2167.440), final north 56 Metal2 (1636.800 2167.440)
    pinout_compare: pin order scan_out[7]: only in the base revision
    pinout_compare: LEF pin sym_ready: base INPUT SIGNAL Metal3 RECT 3240.880 1073.840 3241.600 1074.040, final OUTPUT SIGNAL ...
    pinout_compare: 4 differences
    pinout_compare: FAIL
    check_lef: MISMATCH pin bus_req: abstract Metal2 (1636.7 2167.08 1636.9 2167.8); layout Metal2 (1636.22 2167.08 1636.42 2167.8)
    check_lef: MISMATCH pin sym_ready is OUTPUT in the abstract, INPUT in the layout
    check_lef: MISMATCH Metal3 is used but only 0.0% of its extent is obstructed
    check_lef: FAIL
    check_liberty: MISMATCH tap_re[0] setup: model -1.591 ns, layout -1.774 ns, +0.184 ns
    check_liberty: FAIL

Not run
-------

The views and their checks were not run on the frozen RTL, whose layout has
no final database yet, and ``make final-views`` has no database to run on. The
GDS of run ``r15`` was copied, not streamed again. ``make pinout-compare``
itself needs both revisions' views, so the comparison above was run on the
views written from the power-grid databases. The insertion delay at the port
registers and the idle-to-full power ratio of each revision, which the
integration notes leave to be measured, were not measured.
