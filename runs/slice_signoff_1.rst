.. ===========================================================================
.. slice_signoff_1.rst  first full sign-off run of rob_slice
.. ===========================================================================

First full sign-off run of the slice
====================================

``signoff run signoff/rob_slice.toml -j 6`` judged the layout of
``slice_route_1`` (``6_final.odb`` and ``6_final.gds``) and the synthesized
netlist of ``slice_place_3``, in both modes, in 18.5 minutes. The working
tree's ``signoff/rob_slice.toml`` then held the partition port budgets,
which were not yet committed. The verdict was ``SIGNOFF FAIL``: 20 checks
passed, 8 failed and 6 had nothing to judge.

1 Figures
---------

The table gives the run's main figures.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack, func at SS / TT / FF
     - +9.4 / +157.2 / +181.5 ps
   * - hold slack, func at SS / TT / FF
     - +4.2 / +2.5 / -4.6 ps
   * - clock latency at SS, skew, port skew
     - 261 ps, 73.7 ps, 27.8 ps
   * - clock slew
     - 26.6 ps
   * - placed cells, cell area, utilization
     - 40,571, 5,769 um², 57.1%
   * - wire length, router markers
     - 416 mm, 4
   * - power (macros), static IR drop
     - 48.9 mW (41.4 mW), 0.68%

2 Failing checks
----------------

The table lists each failing check with its figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Check
     - Figure
     - Cause and fix
   * - ``structure``
     - 9 latches, 15 constant outputs, 7 unread inputs
     - The lockup latches ``scan_lockup_1_0`` to ``scan_lockup_3_2``,
       ``eg_meta[31:17]`` (zero by the metadata format) and ``in_hdr[6:0]``
       (reserved bits). Each needs an ``[[allow]]`` entry in the sign-off
       configuration.
   * - ``equiv``, ``rtl``
     - 7,246 of 7,254 registers and ``scan_out[3:0]`` differ
     - Scan is added after synthesis. The configuration needs an
       ``[[inserted]]`` entry that holds ``scan_en`` at 0 and names
       ``scan_in*`` and ``scan_out*``, at stage ``layout``.
   * - ``gatesim``
     - 0 of 24 runs, synthesized and final netlist alike
     - Every run stops at time 0 on the bench's top RTL:
       ``rob_ingress_arbiter.sv:72`` (``a_credit_range``) fires on the
       random power-up state. The slice netlists are not involved.
   * - ``routing``
     - 4 markers, ``Metal_Spacing/M4``
     - The stacked macro rows (``slice_route_1``, section 2). The gap is
       committed in ``b2c0daf`` and needs a run from the floorplan.
   * - ``slack``
     - hold -4.6 ps at FF, 11 endpoints, 22.8 ps in all
     - ``in_data[465]`` into the FIFO entries. Sign-off takes the port
       against ``u_write.mem_data[174]``, whose clock arrives 30 ps before
       the FIFO entries', and the flow had repaired against a later
       register. ``b2c0daf`` adds a flow-only minimum input delay against
       the earliest register.
   * - ``electrical``
     - 278 pins over the 0.32 ns slew limit, worst 0.57 ns
     - The net ``net8837``, where ``place8838`` (``BUFx10``) drives 144 gates, which
       global-route parasitics had passed. ``b2c0daf`` sets a 20% slew
       margin.
   * - ``record``
     - error
     - ``runs/signoff.csv`` has no row for ``rob_slice``. It is recorded
       with ``--record`` once the layout passes.

The mutant run passed with four survivors, listed by the check. Of the DRC
deck's markers, 25,738 lie in rules that stock blocks break too, and are
not judged.

3 ECO round
-----------

An ECO round on the routed database (extraction, ``repair_design``, hold
repair with a 10 ps margin, incremental global route and detailed route)
added 4 slew buffers and 176 hold buffers, but its detailed route started
its first iteration with 663,467 markers and was stopped after 7 minutes.
The fixes went into the flow instead.

4 Not checked
-------------

The fixes of ``b2c0daf`` had not run through the flow when this record was
written.
