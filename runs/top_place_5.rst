.. ===========================================================================
.. top_place_5.rst  top placement on the slice abstract
.. ===========================================================================

Top placement on the slice abstract
===================================

This run took ``rob_top`` from synthesis through placement with timing
repair on the early slice abstract (from the slice run ``slice_place_2``,
placed slice with ideal clocks). The RTL was that of commit ``402f7f9``
(``CTX_PER_SLICE`` of 4), while the abstract is of a slice with 8
contexts. The placer ran without its routability mode, cells left over the
slice rows were moved to the spine before legalization, and the four top
scan chains were stitched after global placement. The flow's SDC leaves
``scan_en`` free (flow view). Sign-off's ``func`` mode holds it low (func
view), and both are given. The picture is ``img/top_place_5.png``.

1 Results
---------

The table gives the placed figures at the slow corner with placement
parasitics and ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Func view
     - Flow view
   * - setup WNS
     - -68.2 ps
     - -70.6 ps
   * - setup TNS
     - -981 ps
     - -285,823 ps
   * - hold WNS (fast, ideal clocks)
     - +1.2 ps
     - +1.2 ps
   * - cells at synthesis
     - 31,860 (30,177 without buffers, 10,521 flops)
     -
   * - placed cells without taps
     - 44,939 (14,767 buffers, 6,042 inverters)
     -
   * - own area with taps
     - 7,210 um²
     -
   * - die
     - 796.608 x 455.490 um (aspect 1.75)
     -

The target for the placed func WNS is -45 ps, and it is missed by 23 ps.
In the flow view every scan enable is timed at the core clock, and 9,778
endpoints fail (-255 ps before repair, -70.9 ps after). The floorplan check
fails only on the aspect ratio, as in ``top_place_4``.

2 Stages of the data flow
-------------------------

The broadcast stages and the merge chain meet timing with margin (flow
view, ps):

.. code-block:: text

    stage 1 to west slices                     174.0
    stage 1 to stage 2                         228.0
    stage 2 to east slices                     171.2
    release arbiter                             48.7
    grants to slices                           -43.5  u_release_arbiter.rel_grant[0] -> u_slice0/rel_grant
    edge 4-5 centre merge to east merge        367.1
    edge 5-6 east merge to host port           370.2
    host port to outputs                        77.9

The paths that start at a slice output (egress, credit, request and
register bus) show more than 1,600 ps of slack, more than the period. The
abstract's table gives ``eg_meta[0]`` a clock to output of 210 to 460 ps,
but the top's timer reads -1,440.8 ps on that arc:

.. code-block:: text

       0.0    0.0 ^ u_slice0/core_clk (rob_slice)
   -1440.8 -1440.8 ^ u_slice0/eg_meta[0] (rob_slice)
    ...
    1689.1   slack (MET)

So edges 3 to 5 from the slices, the credit return and the requests are not
judged by this run, until the cause in the abstract is found.

3 Failing paths (func view)
---------------------------

.. code-block:: text

    u_slice0/scan_in[3] (rob_slice)       743.95  812.19  -68.24 (VIOLATED)
    u_slice3/scan_in[0] (rob_slice)       843.66  901.58  -57.92 (VIOLATED)
    u_gather.beat1_drops[13]$_SDFFE_PN0P_/D  853.52  905.05  -51.53 (VIOLATED)
    u_slice0/rel_grant (rob_slice)        300.90  344.42  -43.52 (VIOLATED)

The scan inputs of slices 0 and 3 run from the scan pins under the centre
columns to the far ends of the spine, about 200 um across the south row
and up to 380 um along the spine, within 20% of the period.

``REPAIR_BEAT1_DROPS`` counts a drop in the cycle of the gather's header
compare, so the compare and the 32-bit increment share one cycle.

The slice's ``rel_grant`` needs 581 ps of setup at SS. The grant register
of slice 0 was placed at the spine centre (x = 338 um), beside the
arbiter's pick logic, and drives the slice pin through a buffer and the
inverter of its ``QN`` output:

.. code-block:: text

     91.8   91.8 ^ u_release_arbiter.rel_grant[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     69.0  160.9 ^ place45490/Y (BUFx2_ASAP7_75t_L)
    102.3  263.2 v _27244_/Y (INVx3_ASAP7_75t_R)
     81.2  344.4 v u_slice0/rel_grant (rob_slice)
   -581.1  300.9   library setup time
    -43.5   slack (VIOLATED)

The pick path into that register has 83.7 ps left, less than the wire of
about 150 um that moving it beside slice 0 would add, so the pick and the
grant leave too little time between them for a west slice.

4 Not checked
-------------

Clock tree, global route and hold with real clocks were not run on this
placement. The abstract has ideal clocks inside the slice.
