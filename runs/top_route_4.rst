.. ===========================================================================
.. top_route_4.rst  top on the rebuilt slice's views before its ECO
.. ===========================================================================

Top on the rebuilt slice's views before its ECO
===============================================

``make signoff`` on ``b9112b4`` started the top's flow on the views of
``slice_route_4`` before its ECO (``make slice-base-views``), two minutes
after the slice's final stage, while the slice's ECO ran beside it. The top's
scripts are those of ``top_route_3``. Only the slice views differ: they are
the routed slice's on the re-derived port budgets, where ``top_route_3``
read those of ``slice_route_2``. Slack is the flow's, at SS and FF in one
session.

1 Clock tree and global route
-----------------------------

Synthesis to placement took 18 minutes and the clock tree stage 8.2. After
the tree and its repair the flow read -52.6 ps of setup and -2,213 ps of TNS
at SS, and +5.5 ps of hold at FF. Global route had no overflow (M2 at 29.2%
of its resource, M7 at 3.6%) and the stage took 26 minutes, 12.3 of them in
hold repair.

.. code-block:: text

    worst slack max -101.7      (global-route parasitics, before repair)
    worst slack min -29.4
    tns max -5485.2
    [INFO RSZ-0034] Found 85 slew violations.
    [INFO RSZ-0038] Inserted 150 buffers in 81 nets.
    [INFO RSZ-0046] Found 1258 endpoints with hold violations.
    worst slack max -27.6       (after repair)
    worst slack min 3.5
    tns max -620.1

A timing session on the stage's database (SS, global-route parasitics)
lists the worst endpoints. The ingress arbiter's credit counter of slice 7
and the skid registers of the ingress inputs lead.

.. code-block:: text

    u_ingress_arbiter.credit_q[31]$_SDFF_PN1_/D    1416.87  1444.49  -27.62
    u_rp_skid.spare_data_q[84]$_DFF_P_/D           1429.61  1456.63  -27.02
    u_ingress_arbiter.credit_q[30]$_SDFF_PN0_/D    1429.67  1454.69  -25.01
    u_rp_skid.spare_data_q[74]$_DFF_P_/D           1436.85  1459.75  -22.90
    u_mc_skid.out_data[267]$_DFF_P_/D              1426.65  1442.34  -15.69

The skid registers hold the ingress ports' data, whose inputs carry the hold
cells that the SDC needs (``top_corners_1``). Neither group was traced
further in this run.

Against ``top_route_3`` at the same stage (-38.0 ps, TNS -496 ps) the worst
slack is 10.4 ps better and the TNS 124 ps worse. The bar for detailed route
(-10 ps) is missed. ``make signoff`` does not stop at that bar, and the run
went on to detailed route.

2 Detailed route
----------------

Detailed route started at fourteen threads after the slice's ECO stage
failed. It was held for 70 minutes, 8 minutes in, while the slice's ECO ran
alone for memory (``slice_eco_3``), and then resumed.
