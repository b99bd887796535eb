.. ===========================================================================
.. top_corners_1.rst  corner sessions and ingress hold cells of the top
.. ===========================================================================

Corner sessions and ingress hold cells of the top
=================================================

The layout flow of ``rob_top`` times both corners (``CORNERS = slow fast``)
in one OpenROAD session, repairs hold after the tree in ``cts_post.tcl`` and
again at global route in ``grt_stage.tcl``, and counts every port budget from
the register that ``at_mean_arrival`` names as the reference for
``core_clk``. After global route of ``top_tree_1`` the flow read setup at SS
of -46.8 ps and -460 ps in all, while one-corner sessions on the same
database read about -12 ns, most of it on the ingress inputs (``mc_data``,
``mc_hdr``, ``rp_data``, ``rp_hdr``) into ``u_mc_skid`` and ``u_rp_skid``.
This run traced that difference and the hold cells on those inputs.

Every figure comes from a copy of the global-route database of
``top_tree_1`` (``5_1_grt.odb`` with its SDC) in ``build/exp/corners``.
Two-corner sessions were set up as the flow's (ORFS ``load_design``, the
top's ``config.mk`` and the views, libraries and cell list of
``mk/flow_top.mk``), and one-corner sessions read the SS or FF Liberty of the
cells and the slice. Global-route parasitics come from a new global route
with ``grt_pre.tcl`` and the stage's arguments. Unless a table says so, the
route was made without ``pin_access``.

1 Cause
-------

The clock arrivals do not depend on the session. The next table gives the
early and late arrival (ps, after global route) of the reference register
and of some ingress registers, which both kinds of session read alike to
0.1 ps. ``core_clk`` and ``ring_clk`` are the only clocks, so no generated
clock can mix corners, the slices are left out of the mean, and the
global-route estimate does not use the clock wire setting of
``cts_pre.tcl``. The placement estimate with M5 clock wires also agreed
between the sessions.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Clock pin
     - SS early / late
     - FF early / late
   * - mean of the top's registers (midpoints)
     - 618.5
     - 425.7
   * - ``u_host_port.gen_entry[7].line_q[347]`` (flow's reference)
     - 571.1 / 666.5
     - 393.6 / 459.5
   * - ``u_rp_skid.spare_data_q[1]``
     - 585.6 / 674.5
     - 402.1 / 462.5
   * - ``u_rp_skid.out_data[1]``
     - 573.7 / 660.5
     - 392.8 / 451.2
   * - ``u_mc_skid.spare_data_q[0]``
     - 596.1 / 688.9
     - 411.1 / 474.5
   * - ``u_mc_skid.out_data[512]``
     - 573.4 / 660.6
     - 389.6 / 448.0
   * - ``u_rp_skid.spare_data_q[256]``
     - 582.3 / 670.5
     - 398.9 / 458.6

The reference register does depend on the session. ``at_mean_arrival`` picks
it when the SDC is read, on whatever parasitics exist at that moment. The
flow reads the SDC in ``cts_post.tcl`` after the tree stage's placement
estimate with M5 clock wires, and its pick stays within 0.9 ps of the mean
after global route. The one-corner sessions that gave -12 ns read the SDC
straight after the database, before any estimate, and at SS picked
``u_host_port.out_line_q[43]``, whose midpoint lies 28.2 ps after the mean
once routed. Every input budget then starts 28 ps late, and the 10.6 ns
between the two readings amounts to 28 ps on about 380 endpoints. Read after the global-route estimate, the same
one-corner session picks a register on the mean and reads -1.17 ns, close to
the two-corner session's -1.25 ns. The next table lists the sessions.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - Session, SDC read
     - ``core_clk`` reference
     - Offset SS / FF (ps)
     - SS setup WNS / TNS (ps)
     - FF hold WNS (ps)
   * - two corners, SDC as written by the flow
     - ``gen_entry[7].line_q[347]``
     - +0.3 / +0.9
     - -96.5 / -1,251.5
     - -4.0
   * - two corners, read again after the estimate
     - ``gen_entry[0].line_q[295]``
     - 0.0 / 0.0
     - -96.5 / -1,190.4
     - -4.0
   * - two corners, read again before any estimate
     - ``gen_entry[3].line_q[384]``
     - +6.5 / +9.2
     - -96.5 / -2,758.2
     - -4.0
   * - SS alone, read before any estimate
     - ``out_line_q[43]``
     - +28.2
     - -96.5 / -11,810.3
     -
   * - SS alone, read after the estimate
     - ``gen_entry[2].line_q[295]``
     - 0.0
     - -96.5 / -1,169.2
     -
   * - FF alone, read before any estimate
     - ``out_line_q[130]``
     - -2.7
     -
     - -4.0
   * - FF alone, read after the estimate
     - ``gen_entry[4].line_q[66]``
     - 0.0
     -
     - -4.0

The hold misses on the ingress are real under the SDC, which sign-off reads
as well (sign-off was not run here). The minimum input delay of 0 counts from the reference's
early arrival and the capture from the register's late arrival, each with
its 5% derate, and these paths get no reconvergence credit (0.0 in every
report). ``u_rp_skid.spare_data_q[1]`` thus needs 81 ps of input path at FF
and 115 ps at SS.
``rp_data[1]`` into ``u_rp_skid.spare_data_q[1]`` holds by 3.2 ps at FF with
its one 26 ps buffer. With all 1,005 hold cells on the ingress removed, hold
failed by 71.0 ps at FF and 82.5 ps at SS (table in section 3). The flow's
hold repair therefore acts on correct latencies, and the -12 ns came from
the one-corner sessions, not from the flow.

2 Fix tried
-----------

What the flow does lose is setup on ingress bits that carry more hold delay
than they need. Hold repair pads a port net at its root for the worst of its
loads, so the skid register on the other branch gets that delay as well as
its own. The worst case in the SS session is shown below: three hold cells
of 350 ps at SS on a path that holds by 234 ps at SS and 85 ps at FF.

.. code-block:: text

    Startpoint: mc_data[499]   Endpoint: u_mc_skid.spare_data_q[499]$_DFF_P_ (SS, max)
     410.0 1075.9 v input external delay
     160.5 1251.4 v hold35899/Y (HB4xp67_ASAP7_75t_R)
      82.5 1338.1 v hold33911/Y (BUFx2_ASAP7_75t_R)
      42.5 1394.8 v input449/Y (BUFx2_ASAP7_75t_L)
     106.8 1501.9 v hold33912/Y (HB4xp67_ASAP7_75t_R)
           -45.7   slack (VIOLATED)
    same path, min: 234.4 slack (MET) at SS, 84.7 slack (MET) at FF

A step after the hold repair of ``grt_stage.tcl`` was tried. For every
ingress path that failed setup, the hold cells on it were grouped by port,
and in each group the cell with the most delay at SS was removed if hold
through it kept ``HOLD_SLACK_MARGIN`` (10 ps) at both corners without its
delay. One cell a port was removed, so that no hold path lost two. The
stage's incremental route and detailed placement followed. ``remove_buffers``
refused every chosen cell in the flow's session (RSZ-0097, also with the HB
cells freed from dont_use), so each cell was bypassed in the database
instead.

The step removed 14 cells on 31 failing ports, and within its own session
setup TNS improved from -1,251.5 ps to -1,055.9 ps with hold unchanged. A
fresh one-corner reading of the result did not keep that gain: setup TNS at
SS read -1,243.4 ps, and hold at FF fell to -15.0 ps. Routes of the same
database with and without ``pin_access`` already differ by 72 ps of TNS, so
the gain lies within what a new route changes, while the hold loss does
not. The step was therefore not committed, and the flow is unchanged.

3 Results
---------

The next table compares the database as routed with the two removals, each
read in one-corner sessions with a new global route (without
``pin_access``) and the SDC read after the estimate. Hold cells are the
instances named ``hold``.

.. list-table::
   :header-rows: 1
   :widths: 36 10 14 14 14

   * - Database
     - Hold cells
     - SS setup WNS / TNS (ps)
     - FF hold WNS / TNS (ps)
     - SS hold WNS / TNS (ps)
   * - ``5_1_grt.odb`` of ``top_tree_1``
     - 3,623
     - -96.5 / -1,169.2
     - -4.0 / -11.9
     - +27.4 / 0
   * - all 1,005 ingress hold cells removed
     - 2,618
     - -69.4 / -489.5
     - -71.0 / -33,049.0
     - -82.5 / -15,141.1
   * - 14 ingress hold cells removed by the tried step
     - 3,609
     - -96.6 / -1,243.4
     - -15.0 / -209.9
     - +19.7 / 0

Of the 3,623 hold cells, 1,005 sit on the ingress ports (900 HB4xp67, 60
BUFx4 and 45 BUFx2). The worst setup path at SS is never on the ingress. It
is the credit registers of ``u_ingress_arbiter`` from the ``in_credit`` of
slice 7 (-96.5 ps), or the west grant into slice 4 once the ingress cells
are gone (-69.4 ps).

4 Not run or not checked
------------------------

- The global route stage was not run end to end with the tried step. It ran
  on the stage's output database after a global route, once with
  ``pin_access`` (where ``remove_buffers`` refused every cell) and once
  without it, and the first pass of setup and hold repair was not repeated.
- The flow's own -460 ps after repair was not reproduced. A new global route
  of the same database read -1.25 ns in the same kind of session, and -1.18
  ns with ``pin_access``. The rest of the difference (the stage's
  incremental routes after repair) was not traced.
- The endpoints that failed hold at FF after the tried step were not listed,
  so whether the 10 ps margin or the new route lost the hold is open.
- Sign-off, detailed route and the TT corner were not run. The previous
  sign-off (``top_signoff_1``, -16.93 ns at SS) was made on the stock tree's
  database and was not read again here.
- The other 2,618 hold cells, mostly HB4xp67 away from the ingress, were not
  split by endpoint.
- The one-corner scripts that read the SDC before any estimate are not part
  of the repository and were left as they are. A session that reports port
  budgets must read the SDC after its parasitics are estimated.
