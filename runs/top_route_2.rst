.. ===========================================================================
.. top_route_2.rst  second top run to detailed route
.. ===========================================================================

Second top run to detailed route
================================

This run took ``rob_top`` from synthesis to GDS (commits ``312901e`` to
``9fa4f2b``) on the views of the routed slice of ``slice_route_2``, at four
threads and fourteen for detailed route. It carries three fixes for what
``top_route_1`` showed.

- The release merges OR their slices by column in kept modules
  (``f7a08b1``, design review, section 7). In ``top_route_1`` the east
  merge's OR gates sat west of column 3 and drew column 3's two egress
  buses across the spine beside the broadcast, 2,560 nets at x = 600 um
  against 2,187 horizontal tracks.
- The top's scan chains keep each clock gate's flops together
  (``312901e``). Stitched by location alone, a chain changed clock net 6,739
  times, and 4,965 scan inputs missed hold at FF after the tree. Grouped,
  the three core chains change 21 times.
- Global route repairs design, setup and hold on its own parasitics in
  incremental passes (``9fa4f2b``), which the overflow of ``top_route_1``
  had ruled out.

.. image:: img/top_route_2_place.png
   :width: 480
   :alt: placed top, the host port in the east strip beside its pins

.. image:: img/top_route_2_route.png
   :width: 480
   :alt: routed top, the spine's wiring between the slice rows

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
   * - placement, after repair
     - -52.3 ps / -52.3 ps
     - +1.0 ps (ideal clock)
     - not run
   * - clock tree, before repair
     - -216.3 ps
     - -95.5 ps (4,921 endpoints)
     - not run
   * - clock tree, after setup and hold repair
     - -216.3 ps / -45,564 ps
     - +1.3 ps (8,732 hold buffers)
     - not run
   * - global route, first pass
     - -233.3 ps / -98,249 ps
     - -29.6 ps
     - 0
   * - global route, after repair
     - -214.4 ps / -13,631 ps
     - +0.2 ps
     - 0
   * - detailed route and final report (extracted)
     - -237.3 ps / -28,666 ps (928 endpoints)
     - -12.1 ps (10 endpoints)
     - 0 violations

The wires that cross the spine, counted from the placed pins of each net
at a vertical cut, fell where the merges are:

.. code-block:: text

    cut x (um)        300    400    500    600    650    700
    top_route_1 (GRT) 2091   1514   1392   2560   2309   2042
    top_route_2 (3_6) 1441   1456   1395   1334    831    648

2 Clock tree
------------

``make top-clock-report`` read the tree before global route:

.. code-block:: text

    clock ss core_clk top registers   10365 pins  min 656.3  mean 759.5  max 902.9 ps
    clock ss core_clk slice registers     8 pins  min 718.8  mean 760.4  max 801.9 ps
    clock ss core_clk skew, top and slice registers: 246.6 ps
    clock ss ring_clk skew: 201.7 ps
    clock ff core_clk skew, top and slice registers: 189.6 ps

The top's registers and the slices' registers meet in their means, but the
spread is wide. The leaves in the west and east strips span up to 185 um
of a 441 um strip, and a gated branch adds its own depth below a gate
that the builder balanced as a sink. Trials of the builder's settings on
the placed database (sink clusters of 10 to 16 and 20 to 30 um, buffers
every 30 or 50 um, level balancing, gates moved to the centre of their
flops) left the hold endpoints within 10% of the stock tree's, so the stock
settings stay.

3 Setup at global route
-----------------------

After repair, 24 endpoints miss setup, and the worst are the grants into
the slices. The slice's Liberty asks for ``rel_grant`` 488 ps before its
clock pin at SS, which is its port budget of 80 ps from the registers'
mean arrival, for a grant register beside the slice. The west grant
registers stand 100 to 200 um from their pins (``grant_place.tcl``), so
that the pick from the arbiter at the spine centre reaches them in time.
The table gives the slack on both sides of each grant register at global
route, read from the routed parasitics.

.. code-block:: text

    slice  setup to slice  setup into D  hold to slice (FF)
    0          -101.4           18.9          124.6
    1           -52.4           69.2           97.2
    2           -41.2          311.7           44.3
    3           -84.2          135.2           91.3
    4          -214.4           27.2          200.7
    5          -120.5           69.1          134.9
    6          -162.1          230.8          180.6
    7           -68.6           59.0           89.5

For the west slices the two stages together miss by up to 187 ps
(slice 4), so neither the register's place nor its clock can close them.
The pick must reach a register beside the far west slices within one
cycle, which needs a faster pick or a grant stage that the plan does not
have. For slices 2, 3 and 6 a grant register clocked earlier would close
the path within the slack into its D input and the hold at the slice.

4 Detailed route
----------------

Detailed route took 89 minutes at fourteen threads (peak 22 GB), and
reached no violation in its eighth iteration (iteration 7), inside the cap of fifteen.
The antenna check found no violation, and the kit has no diode cell.

.. code-block:: text

    iteration        0       1      2     3    4    5    6    7
    violations   25035    3766   2740   100    8    7    7    0

The final report of the flow, on its own extracted parasitics, gives
64,576 standard cells of 8,525 um² (fill and taps included), 115.7 mW and
an IR drop of 1.67%. The two pictures come from ``flow/top/layout_image.py``
on the placed DEF and from the flow's final report.

5 Not checked
-------------

The flow's stamps of synthesis to the tree were set by hand after a change
to a comment of ``rob_release_merge.sv`` (``f7a08b1``) made after the
synthesis of this run, so that only global route and what follows were run
again. The netlist is the same. The builder's settings were judged at the
tree only, and the grant registers were not moved or clocked apart. The
hold misses that remain are the final report's. Sign-off's own figures
stand in the record of run ``top_signoff_1``.
