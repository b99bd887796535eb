.. ===========================================================================
.. slice_eco_3.rst  slice rebuilt from an empty build, ECO attempts
.. ===========================================================================

Slice rebuilt from an empty build, and its ECO
==============================================

The build folder was empty at the start of this run, so ``make slice-final``
on ``741e41f`` laid out the slice again from synthesis (``slice_route_4``)
at six threads, beside a CI trial for its first 35 minutes. ``make
signoff`` on ``b9112b4`` then wrote the views before the ECO and ran the
slice's ECO stage beside the top's flow. The ECO ran three times, each
time with a changed ``eco.tcl``, and none routed without a violation. The
fourth run, with the slew margin at 0, routed clean in one pass, and the
views were written from it. No sign-off or flat timing ran on the slice.

1 Rebuild
---------

The rebuild repeats ``slice_route_3``. Its final report has the same
setup, hold and slew figures, and detailed route again ended without a
violation.

.. code-block:: text

    finish__timing__setup__ws          9.03944
    finish__timing__hold__ws          -5.20642   (3 endpoints, TNS -5.56 ps)
    finish__timing__drv__max_slew     59
    detailedroute__route__drc_errors  13662, 1725, 1177, 24, 1, 0
    5_2_route.log  Elapsed time: 56:07.21  Peak memory: 19119564KB

.. image:: img/slice_route_4.png
   :width: 360
   :alt: routed slice of slice_route_4, SRAMs in the north half, logic over the south half

The picture is the flow's final report image, scaled down. The table gives
the stage times.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Minutes
   * - synthesis
     - 1.1
   * - floorplan
     - 2.1
   * - global placement
     - 8.5
   * - detailed placement and repair
     - 14.6
   * - clock tree
     - 3.8
   * - global route
     - 12.8
   * - detailed route (six threads)
     - 56.1
   * - final report and GDS
     - 4.3
   * - views before the ECO (``make slice-base-views``)
     - 2.3

2 ECO
-----

The repair was the same in every run. Hold took six HB4 cells, and slew
took three BUFx16f: ``load_slew16007`` splits ``net9016``, the select net
that carries the 59 slew violators, ``load_slew16006`` splits the 156-load
select ``net9877`` of the same read-data multiplexer, and ``wire16008``
buffers ``net9812``. The first route pass left one short.

.. code-block:: text

    ECO: 9 cells added, 0 resized, 18 nets to route
    violation type: Short
        srcs: net:u_buffer.g_bank\[2\].u_half_b.read_data\[78\] net:net9877
        bbox = (129.4510, 97.5420) - (129.5870, 97.5600) on Layer M2

In the routed slice before the ECO, ``read_data[78]`` runs on M2 at
y = 97.551 um from x = 129.033 to 132.345 um, and the new buffer's input
pin stood at x = 129.56 um in that row. The table lists the three runs.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run, commit
     - Change
     - Result
   * - ``slice_eco_3a``, ``fa5fca8``
     - the stage as committed: the nets within 1 um of a marker go to a
       second pass, and every net to a third pass, each from its guides
     - the same short after each pass (14.5, 12.4 and 23.9 minutes of
       route, 23.3 GB), and the stage stopped with FLW-0921
   * - ``slice_eco_3b``, ``a5884e9``
     - the marker's own nets also get copies of their guides on the
       routing layers above and below
     - the same short after the second pass, and the third pass was
       stopped
   * - ``slice_eco_3c``, ``f9dddde``
     - a new cell under a marker is placed again with its row blocked for
       5 um each side (``load_slew16006`` moved to 130.140, 98.010 um)
     - the same short, in the same box, after the second pass, and the
       third pass was stopped

Since the short stayed where it was with the buffer two rows away, the
cause is the new route of ``net9877`` through that spot, not the buffer's
pin. The repair reads ``net9877`` within the 10% slew margin but under the
limit. A placement probe of the repair with a slew margin of 0 (same
database, no route) adds only ``load_slew16007`` and the six hold cells,
and leaves ``net9877`` as it was routed. A probe that sized the driver of
``net9016`` up from BUFx10 to BUFx24 instead of splitting it left 55 of the
59 violators, so the split stays.

3 Fix
-----

Commit ``cd3248d`` sets ``ECO_SLEW_MARGIN`` to 0, takes the changes of
``slice_eco_3b`` and ``slice_eco_3c`` out again, and makes a failed stage
write its database (``6_0_eco_failed.odb``) for inspection. The stage then
ran alone at fourteen threads (``slice_eco_3d``, ``make slice-views`` on
``cff03f5``). The repair added the six hold cells and one BUFx16f on
``net9016``, and the first route pass ended without a violation.

.. code-block:: text

    ECO: 7 cells added, 0 resized, 14 nets to route
    ECO after repair   worst slack max 9.04   worst slack min 5.04
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    ECO time detailed route 1       444 s

The stage took 11 minutes and the views 2.5 more. The abstract equals the
one written before the ECO, so the top's ECO stage can read the final
views. The final report of the ECO variant, which reads one extraction for
every corner, gives the figures in the table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``slice_route_4``
     - ``slice_eco_3d``
   * - setup WNS at SS
     - +9.04 ps
     - +9.04 ps
   * - hold WNS at FF
     - -5.21 ps (3 endpoints)
     - -0.19 ps (1 endpoint)
   * - pins over the slew limit
     - 59
     - 0
   * - router violations
     - 0
     - 0
   * - standard-cell area
     - 5,866.8 um²
     - 5,867.8 um²

.. image:: img/slice_eco_3.png
   :width: 360
   :alt: slice after the ECO stage of slice_eco_3d

The ECO's own session reads +5.04 ps of hold with an extraction read per
corner, and the final report -0.19 ps. A run of the sign-off's timing and
electrical checks alone (``signoff run signoff/rob_slice.toml --only
corners,parasitics,slack,clocks,electrical``, not recorded) reads hold
+7.2 ps at FF and no slew, capacitance or fanout miss, and setup -11.3 ps
at SS on two clock-gating checks that the flow's report leaves out.

.. code-block:: text

    fail setup/func/SS: -0.011275 ns (at least 0), in_valid to
         u_fifo.g_entry[4].u_gate.u_icg/ENA; 2 of 16649 endpoints miss
    input external delay    0.3500   0.6381 ^
    data arrival time                0.9073
    library setup time     -0.0811   0.8961
    figures: period_ns=0.909 setup_slack_ns=-0.011275 hold_slack_ns=0.007209

The electrical check found nothing under its pending row, so the row was
removed. The rest of the slice's sign-off, its flat timing and the top's
ECO stage on these views were not run.
