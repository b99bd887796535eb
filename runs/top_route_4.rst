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

The two worst paths were traced on the same database.

- ``credit_q[31]`` counts the credits of slice 7. Its launch leaves the
  slice's ``in_credit`` pin at 903 ps, 490 ps after the slice's clock pin,
  crosses the die through four repeaters (389 ps) and four gates (152 ps),
  and is captured 548.7 ps after the edge. The two clock paths share only
  the root buffer, so the pessimism removed is 18.5 ps.
- ``rp_skid.spare_data_q[84]`` takes ``rp_data[84]`` through two hold cells
  (274 ps of 335 ps on the path). Its input delay counts from the mean
  arrival of the core registers (664.2 ps on these parasitics), and the
  register is captured 573.1 ps after the edge, behind the skid's spare
  clock gate.

.. code-block:: text

    u_slice7/in_credit (rob_slice)           489.5   903.3 v
    place30947/Y (BUFx12f_ASAP7_75t_SL)       45.7  1292.0 v
    u_ingress_arbiter.credit_q[31]/CLK               1457.7 ^   (909 + 548.7)
    rp_data[84] (in), input external delay   455.0  1121.6 v   (from 664.2)
    hold34412/Y (HB4xp67_ASAP7_75t_R)        109.4  1230.9 v
    hold36241/Y (HB4xp67_ASAP7_75t_R)        165.0  1453.5 v
    u_rp_skid.spare_data_q[84]/CLK                   1482.1 ^   (909 + 573.1)

Both capture times are early arrivals, derated by 5% over the whole
insertion. The tree itself is balanced: the late arrivals of the tree
stage's database (placement estimate, SS) lie between 643.7 ps and
689.3 ps for every group of top registers but the grant registers, which
hang higher on purpose (525.2 ps).

.. code-block:: text

    clock group (late arrival, SS)     registers   mean (ps)
    clk_branch_west                          623       651.6
    clk_branch_east                          533       661.0
    clk_branch_1a                            694       650.7
    u_host_port entry gates                 4864       676.1
    u_rp_skid.spare_clk                      321       677.1
    u_mc_skid.spare_clk                      576       689.3
    clk_branch_grant                           8       525.2

The capture times are early arrivals, derated by 5% along the whole
insertion, so that at an insertion near 650 ps about 30 ps of each lies in
the derate alone. The credit path shares only the root buffer between its
launch and capture clocks, and the port path has no common clock path, so
little of that comes back as removed pessimism. Shortening the insertion
(the plan aims at about 550 ps, section 6.1) and lengthening the common
clock path of these paths are the next changes to the tree. They were not
made in this run. The project's clock report on the same database reads a
skew of 263.5 ps for top and slice registers together (placement estimate).

2 Detailed route and final report
---------------------------------

Detailed route started at fourteen threads after the slice's ECO stage
failed. It was held for 71 minutes, 8 minutes in, while the slice's ECO ran
alone for memory (``slice_eco_3``), and then resumed. It reached no
violation in its sixth iteration, after 55 minutes of running (2:05:38 of
wall time with the hold, peak 22.1 GB), against eight iterations and 105
minutes beside other runs in ``top_route_3``. The final stage took 9
minutes.

.. code-block:: text

    iteration        0       1      2     3    4    5
    top_route_4  25631    3454   2522   103    1    0

.. image:: img/top_route_4_route.png
   :width: 640
   :alt: routed top of top_route_4

The picture is the flow's final report image, scaled down. The final
report, on the flow's own extraction, reads -55.6 ps of setup at SS on 44
endpoints (TNS -464.3 ps), hold -28.7 ps at FF on 645 endpoints (TNS
-5,921.6 ps), 193 pins over the slew limit, 58,253 standard cells of
7,962 um² and 119.3 mW. The worst setup path runs from the broadcast stage
into slice 3's ``in_valid``, whose model asks for 256.5 ps of setup at the
pin. The worst hold paths are the ingress inputs into the skid registers,
as in ``top_route_3``.

.. code-block:: text

    Startpoint: u_stage_centre.out_valid[1]$_SDFF_PN0_   (clock at 614.1 ps)
    _26328_/Y (INVx3_ASAP7_75t_R)                        741.4 ^
    place30384/Y (BUFx6f_ASAP7_75t_L)                    992.8 ^
    u_slice3/in_valid (rob_slice)                       1031.9 ^
    u_slice3/core_clk, library setup time 256.45         976.3   required
    slack (VIOLATED)                                     -55.58
    Startpoint: rp_data[102] (input port clocked by core_clk)
    Endpoint: u_rp_skid.out_data[102]$_DFF_P_  Corner: fast  -28.67 (VIOLATED)

The broadcast into the slices was not traced further here. Hold
and slew are left to the top's ECO stage, which needs the slice's final
views and did not run. No sign-off or flat timing ran on this database.
