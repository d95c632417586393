Scan enable timed in shift
==========================

Until this run both modes held ``scan_en`` at a constant (0 in ``func``, 1 in
``shift``), so its net to the 21,484 scan flops was never timed. The shift
constraints now hold only ``scan_mode`` and give ``scan_en`` the tester budget
(16 ns, 40% of the 40 ns shift period, minimum 0) against the mean arrival of
each clock whose flops it reaches. A path from one clock's delay into another
clock's flops is a false path, with its reason in the constraints, so that
every domain checks the enable against its own clock (commit ``50f040d``).

In the flow, which times the functional constraints with the test inputs
free, ``scan_en`` had a delay from ``core_clk`` only, and the crossing
exceptions dropped hold from ``core_clk`` into the other two clocks, so the
253 scan enable pins in ``fe_clk`` and the 380 in ``bus_clk`` got no hold
repair. ``timing_setup.tcl`` now adds minimum delays against both clocks
(commit ``a4c8573``). Setup from the test inputs stays false in the flow only,
because shift leaves 22.8 ns after the tester's 16 ns while the flow would
hold it to 8.333 ns; ``repair_design`` buffers the net to the fanout, slew and
capacitance limits like any other net.

Measured on the layout of run r26
---------------------------------

Sign-off's timing groups (slack, sdc, constrained, exceptions, clocks,
electrical) were run on the ``r26`` databases with the new constraints
(folder ``build/signoff-scanen`` of the branch, about 15 minutes). The figures
per clock were split from the check's own path table by each pin's clock.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` into
     - Pins
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - ``core_clk``
     - 20,851
     - 15.870
     - 0.741
     - 0.184
   * - ``fe_clk``
     - 253
     - 17.535
     - 1.260
     - 0.421
   * - ``bus_clk``
     - 380
     - 17.650
     - 2.315
     - 0.838
   * - clock gate test enables
     - 30
     - 15.915
     - 2.987
     - 1.034

Shift met setup, hold, slew and capacitance on the old layout. The ``func``
mode was unchanged: its only miss was the burst read select of ``r26``
(-0.126 ns at 6 endpoints). electrical 19/19, clocks 22/22, exceptions 3/3 and
sdc 24/24 passed.

``constrained`` failed one item::

    crossings/shift: core_clk to fe_clk, bus_clk to fe_clk: no bound on the paths to
    u_burst0.write_address_q[0]$_DFFE_PP_/SCE ... and 251 more; ... fe_clk to core_clk,
    bus_clk to core_clk: no bound on the paths to _473834_/SCE ... and 20872 more

The check wants every path between clocks bounded by ``set_max_delay``, and
the specification caps such a bound at 8.333 ns in every mode, while the same
specification gives every shift input a 16 ns budget. A bound on the
cross-clock combinations through ``scan_en`` fails by about 15.7 ns, because
the input delay counts in the arrival (a session of the project's own on the
``r26`` parasitics). The item is listed in ``signoff/pending`` as a limit
that misstates the shift mode. The ``--early`` run on a placed database of
``r26`` fails the same item.

The enable's net, as ``repair_design`` builds it, is largely a chain of
``sg13g2_buf_1`` cells: 12 stages and 4.5 ns to ``u_ingest.event_toggle``.
That passes at 40 ns but is not a balanced tree. The new layout of run r33
is the first built with these constraints.
