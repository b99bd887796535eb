.. ===========================================================================
.. top_route_3.rst  top with the eligibility register and the scripted tree
.. ===========================================================================

Top with the eligibility register and the scripted tree
=======================================================

The top of ``top_place_7`` (the registered release eligibility and the
grant registers 20 um from their slices, commit ``627851f`` and later) went
on through the scripted clock tree with the grant registers on their own
taps (``5ee74d9``), the tree's repair, global route with its repair passes
(``grt_stage.tcl``) and detailed route at fourteen threads. It read the
slices' views of ``top_route_2``, since the slice on the new budgets had not
finished, and ran in ``build/exp/arb_top`` beside the slice's flow and ECO.
Slack is the flow's, at SS and FF in one session.

1 Clock tree
------------

The tree stage took 3.6 minutes. After it and its repair the flow read
-58.9 ps of setup and -2,121 ps of TNS at SS, and +5.9 ps of hold at FF with
2,779 hold cells. The grants and the pick into the grant registers met but
for slice 3 (-3.6 ps) and slice 5 (-48.1 ps, behind a hold cell), as
``top_place_7`` records. The groups left were the host port behind
``host_ready`` (-74.0 ps, 460 endpoints) and the ingress inputs into the
skid registers (-89.3 ps), whose hold cells are needed under the SDC
(``top_corners_1``).

2 Global route
--------------

Global route had no overflow on any layer (M2 at 29.5% of its resource,
M7 at 4.0%). The stage took 31 minutes, 12.4 of them in hold repair, which
added 1,048 cells.

.. code-block:: text

    worst slack max -167.5      (global-route parasitics, before repair)
    worst slack min -20.7
    tns max -10807.4
    [INFO RSZ-0046] Found 1450 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1048 hold buffers.
    worst slack max -38.0       (after repair)
    worst slack min 8.1
    tns max -496.0

3 Detailed route
----------------

Detailed route reached no violation in its eighth iteration (iteration 7),
as ``top_route_2`` did, and took 1 hour 45 minutes at fourteen threads
(peak 25.2 GB), its first three iterations beside the slice's ECO and a CI
trial.

.. code-block:: text

    iteration        0       1      2     3    4    5    6    7
    top_route_3  24423    3727   2450    81   18   15   15    0
    top_route_2  25035    3766   2740   100    8    7    7    0

The flow's final report, on its own extraction, reads -37.1 ps of setup at
SS on 13 endpoints (TNS -183.3 ps, against -237.3 ps and -28,666 ps in
``top_route_2``), 58,202 standard cells of 7,958 um², and 115.7 mW. Hold
misses by 46.3 ps at FF on 765 endpoints (TNS -8,130 ps), led by the
ingress inputs into the skid registers, and 241 pins exceed the slew limit.
Both are left to the top's ECO stage, which did not run here.

.. code-block:: text

    finish report_tns          tns max -183.29
    finish report_worst_slack  worst slack max -37.07
    Startpoint: rp_data[77] (input port clocked by core_clk)
    Endpoint: u_rp_skid.spare_data_q[77]$_DFF_P_      Corner: fast      -46.26   slack (VIOLATED)

.. image:: img/top_route_3_route.png
   :width: 640
   :alt: routed top of top_route_3

.. image:: img/top_route_3_clocks.png
   :width: 640
   :alt: clock nets of top_route_3, the trunk along the spine and the strips' branches

Both pictures are the flow's final report images, scaled down.

4 Figures
---------

The table compares the stages with ``top_route_2``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow's session)
     - ``top_route_2``
     - ``top_route_3``
   * - placed setup WNS / TNS
     - -153.2 / -611.9 ps
     - -0.5 / -1.2 ps
   * - after the tree, setup WNS / TNS, hold
     - -216.3 / -45,564 / +1.3 ps
     - -58.9 / -2,121 / +5.9 ps
   * - hold cells after the tree
     - 8,732
     - 2,779
   * - at global route, setup WNS / TNS, hold
     - -214.4 / -13,631 / +0.2 ps
     - -38.0 / -496 / +8.1 ps
   * - global route overflow
     - 0
     - 0
   * - detailed route, iterations to no violation
     - 8
     - 8
   * - final report, setup WNS / TNS at SS
     - -237.3 / -28,666 ps
     - -37.1 / -183.3 ps
   * - final report, hold WNS at FF
     - -12.1 ps
     - -46.3 ps (765 endpoints)
   * - standard cells, area
     - 64,576, 8,525 um²
     - 58,202, 7,958 um²

Sign-off, flat timing and the top's ECO were not run on this database,
and it rests on the slice views of ``top_route_2``, not those of
``slice_route_3``.
