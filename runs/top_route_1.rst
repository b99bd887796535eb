.. ===========================================================================
.. top_route_1.rst  first top run to detailed route
.. ===========================================================================

First top run to detailed route
===============================

This run took ``rob_top`` from the placement of ``top_grt_2``'s fix through
the clock tree and global route (commit ``8f947a8``) into detailed route
(commit ``728fced``), at four threads and fourteen for detailed route, on
the views of the routed slice of ``slice_route_1`` (the same LEF as
``slice_route_2``).
Detailed route ran its first iteration in 26 minutes at fourteen threads
(21 GB) and left 48,178 violations. The cap of one iteration
(``DETAILED_ROUTE_END_ITERATION = 1``) still let a second iteration start,
and the run was stopped during that iteration, so no routed
database or GDS of the top was written.

.. image:: img/top_route_1_place.png
   :width: 480
   :alt: placed top, cells in the spine and the strips

1 Results
---------

The table gives the figures of each stage, at SS for setup and FF for
hold. Placement and the tree use placement parasitics, global route its
own.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup WNS / TNS
     - Hold WNS
     - Overflow
   * - clock tree, before repair
     - -173.3 ps
     - -156.0 ps
     - not run
   * - clock tree, after setup and hold repair
     - -119.1 ps / -14,907 ps
     - -30.0 ps (4,869 hold buffers)
     - not run
   * - global route, five iterations
     - -300.6 ps / -157,617 ps
     - -100.7 ps
     - 1,128 (M2 421, M4 533, M6 140)
   * - detailed route, first iteration
     - not reported
     - not reported
     - 48,178 violations

2 Global route
--------------

With the port buffers of the channel pins moved to the spine, the overflow
over the slices fell from 7,207 tiles to 58 at the tenth iteration, and
what is left lies in the spine between x = 500 and 700 um, where the east
merge, its register and the east slices' egress meet the host port:

.. code-block:: text

    congestion-10.rpt   860 tiles: spine 500-600 153, spine 600-700 648, over slices 58

The overflow stayed near 900 from the tenth iteration on. After its last
iteration the router dropped the non-default rule of one clock net and
started its iterations again, so the stage now runs five iterations. The
stock stage then stopped in the incremental pass after power recovery
(GRT-0116, overflow left), so ``flow/top/grt_stage.tcl`` runs the stage
without it.

The setup at global route, -300.6 ps, is the cost of that congestion and
of the channel runs, now timed with their routes. The paths were not read
in this run.

3 Not checked
-------------

Repair at global route was not run. The first iteration's violations,
by type and layer, were:

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    867      0   1103      0    186      0     41      0
    EOL                  0   1448      0    935      0    757      0    102      0     20      0      1
    Metal Spacing        5   1028      0   2704      0   1546      0    196      0     65      0      4
    Recheck             10   4816      0   4113      0   1743      0    594      0    140      0      9
    Short                0   3897    290   2023     67   2498    153   1040     38    629     11      4
    eolKeepOut           0   6912      0   2989      0   4268      0    814      0    109      0      3

Where they lie was not mapped, and the second iteration did not finish.
The setup paths at global route were grouped by start and end: the host
port's own paths (332 endpoints, -300.6 ps) and ``host_ready`` into it
(290, -199.6 ps), the ingress ports into the skid buffers behind their
hold buffers (``rp_data`` 487, -144.0 ps, ``mc_data`` 633, -121.3 ps), the
broadcast stages into the slices (-148.5 ps) and the grants (-114 to
-151 ps). Fill, the final report, GDS, the top's sign-off run, flat timing
and the top's scan flush were not reached.
