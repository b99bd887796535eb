.. ===========================================================================
.. top_place_6.rst  top placement on the four-context abstract
.. ===========================================================================

Top placement on the four-context abstract
==========================================

This run took ``rob_top`` from synthesis through placement with timing
repair on the slice abstract rebuilt by ``make slice-abstract`` from the
slice's placed database at four contexts (``slice_place_3``, ideal clocks).
The RTL was that of commit ``75112c5``, with the registered core reset
input, the registered host acceptance and the registered drop events of the
repair gather. The flow ran at four threads. The picture is
``img/top_place_6.png``.

1 Results
---------

The table compares the placed figures with those of ``top_place_5``, at the
slow corner with placement parasitics and ideal clocks. The func view holds
``scan_en`` low, as sign-off's ``func`` mode does.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``top_place_5``
     - ``top_place_6``
   * - setup WNS, func
     - -68.2 ps
     - -0.2 ps
   * - setup TNS, func
     - -981 ps
     - -0.2 ps
   * - hold WNS (fast, ideal clocks)
     - +1.2 ps
     - +0.0 ps
   * - scan inputs to slice scan pins
     - -68.2 ps
     - +245.7 ps
   * - ``REPAIR_BEAT1_DROPS`` counter
     - -51.5 ps
     - +109.6 ps
   * - grant to slice 0
     - -43.5 ps
     - +17.5 ps
   * - west egress to centre merge (edge 4)
     - not judged
     - +95.4 ps
   * - cells at synthesis
     - 31,860
     - 31,798 (10,525 flops)
   * - placed cells without taps
     - 44,939 (14,767 buffers)
     - 45,098 (14,526 buffers)
   * - own area with taps
     - 7,210 um²
     - 7,236 um²
   * - die
     - 796.608 x 455.490 um (1.75)
     - 817.344 x 438.210 um (1.87)

The target of -45 ps is met with 44.8 ps to spare. The worst path is the
grant to slice 1 (section 4). The floorplan check passes, and each of its
three faults (a south slice turned R0, a 15 um channel and ``scan_in[0]``
moved to the centre) fails:

.. code-block:: text

    die 817.344 x 438.210 um, aspect 1.87, spine 60.210 um, 1718 pins, 55904 components
    check_top_floorplan: PASS

Timing repair after detailed placement found 4 setup endpoints (all
``rel_grant``, -133.1 ps before repair) and 444 hold endpoints (-60.4 ps,
the west egress into the centre merge at FF), and inserted 458 hold
buffers.

2 Outline
---------

The four-context slice is 177.174 x 189.000 um. With 30 um strips the die
would be 796.608 x 438.210 um, an aspect ratio of 1.82, only 0.02 above the
floorplan check's lower bound of 1.8. The strips were widened to 40 um,
which gives 1.87 and leaves room in the east strip for the host port. The
channels stay at 9.450 um and the spine at 60.210 um.

3 Slice abstract
----------------

The rebuilt abstract still reads wrong at the top. Its ``core_clk`` pin
carries a ``max_clock_tree_path`` of 1,692.66 ps (rise) and 1,286.43 ps
(fall), the delay of the unbuffered clock net of the placed slice, against
a ``min_clock_tree_path`` of 0. Its arcs, written with ideal clocks, leave
any insertion out. The top's timer takes the macro clock tree delay off the
late output arcs and the early setup checks, so the arc ``core_clk`` to
``eg_meta[0]`` (``rising_edge``) reads -1,488.9 ps on the late path and
+185.4 ps on the early one:

.. code-block:: text

          0.0    0.0    0.0 ^ u_slice0/core_clk (rob_slice)
   4.7   33.9 -1488.9 -1488.9 ^ u_slice0/eg_meta[0] (rob_slice)

The top now reads a copy of the abstract Liberty made by
``flow/top/slice_views.py``. Both clock tree paths are set to the slice
tree's mean latency of ``slice_cts_1`` (283.9 ps at SS, 170.9 ps at FF),
and that latency is added to the output arcs and hold checks and taken off
the setup checks, as in a view of a slice with its tree. With ideal clocks
the latency cancels, so the egress, credit, request and register bus paths
from the slices are judged for the first time. The late output arcs then
read about 14 ps more than the abstract's own, because the 5% derate also
falls on the latency.

4 Fixes
-------

The scan pins of slice ``i`` (``scan_in[4i+3:4i]``, ``scan_out[4i+3:4i]``)
now sit on the south edge over a 10 um span at the x of the slice's scan
pins in column ``i mod 4``. Each chain runs straight north on M7, over the
south slice and, for the north slice, across the spine. The clock, reset,
``scan_en`` and the top's own chains 32 to 35 stay within 10 um of the
south edge's centre. The floorplan check holds each slice chain's pins
under its column.

Each register that drives a slice's ``rel_grant`` is moved by
``flow/top/grant_place.tcl`` after global placement, before the chains are
stitched. It is found from the slice pin through buffers and inverters, and
placed on the line from the arbiter's centroid to the pin, 200 um from the
pin for a west slice (capped at the centroid) and 20 um for an east slice,
whose path from the centre grant register has most of a cycle to spare.
The 200 um follows from ``top_place_5``, where the grant at the centre
missed by 43.5 ps and the pick had 83.7 ps. Balancing them moves about
64 ps of wire, some 70 um at about 0.9 ps per micron of repaired wire, from
the grant path to the pick path, and slice 0's pin lay about 270 um from
the centre. The table gives the slack of both paths of each slice.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Slice
     - Distance from pin
     - Into grant register
     - Grant to slice
   * - 0
     - 200.0 um
     - +118.3 ps
     - +17.5 ps
   * - 1
     - 177.9 um (centroid)
     - +231.2 ps
     - -0.2 ps
   * - 4
     - 200.0 um
     - +10.4 ps
     - +16.9 ps
   * - 5
     - 200.0 um
     - +236.9 ps
     - +2.9 ps
   * - 2, 3, 6, 7
     - 20.0 um
     - +340.6 ps or more
     - +122.7 ps or more

Global placement put the arbiter's centroid east of the die centre, at
about x = 476 um, so slices 1 and 5 are further from it than planned. Their
registers would balance at about 100 um from the pin (some 115 ps each
way), which was not run.

In the flow's SDC, which leaves ``scan_en`` free for hold repair of the
shift paths, setup from ``scan_en`` is now a false path. The enable
switches at the 10 ns shift clock and is timed there in the ``shift``
mode. Sign-off's ``func`` mode holds it low, and its SDC does not take that
branch.

5 Not checked
-------------

Clock trees, global route and hold with real clocks were not run on this
placement. The slice latency in the top's Liberty is the slice's placement
estimate from ``slice_cts_1``, not that of a routed slice.
