.. ===========================================================================
.. top_grt_1.rst  top clock trees and global route, four-context abstract
.. ===========================================================================

Top clock trees and global route on the four-context abstract
=============================================================

This run took ``rob_top`` from the flow of ``top_place_6`` through the clock
trees into global route, at four threads. Two faults found on the way sent
it back to synthesis and to the floorplan, so its placement differs from
that of ``top_place_6`` (section 2). The tree was built by TritonCTS with
clock wires taken on M5, and timing repair after the tree ran in
``flow/top/cts_post.tcl`` once the SDC had been read again with the built
tree. Hold was not repaired (section 3), and global route ran without
repair, to judge congestion only.

1 Results
---------

The table gives the figures of the last pass at each stage, at SS with
placement parasitics unless noted. Latencies are the mean of the early
and late arrivals, with the 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - placed setup WNS, func, ideal clocks
     - +5.8 ps (TNS 0)
   * - placed hold WNS, FF, ideal clocks
     - +0.0 ps
   * - setup WNS after the tree and setup repair, func
     - -169.0 ps (TNS -1,417 ps, 10 endpoints)
   * - hold WNS after the tree, FF, not repaired
     - -128.1 ps
   * - core_clk latency, top registers (SS / FF)
     - 789.7 / 519.0 ps
   * - core_clk latency, slice registers (pin plus model, SS / FF)
     - 799.5 / 531.0 ps
   * - core_clk skew, early to late, both groups (SS / FF)
     - 228.8 / 170.4 ps
   * - ring_clk latency and skew (SS)
     - 369.0 ps, 99.0 ps
   * - own area with taps, placed / after the tree
     - 7,262 / 7,806 um²
   * - global route overflow, spine, tenth iteration
     - 868 (5,602 in the first pass)
   * - global route overflow, over the slices, tenth iteration
     - 10,444 (11,932 in the first pass)

The clock figures come from ``make top-clock-report`` (``flow/top/clock_report.tcl``),
which reads ``4_cts.odb`` with M5 clock wires. A slice's registers are taken
at its clock pin plus the latency in its Liberty.

2 Placement
-----------

2.1 Clock pin load
~~~~~~~~~~~~~~~~~~

The first tree put the top registers at 3,905 ps and the slice pins at
2,975 to 4,206 ps, after the builder had added 960 delay buffers:

.. code-block:: text

    [INFO CTS-0011]  Clock net "core_clk" for macros has 22 sinks.
    [INFO CTS-0036]  inserted 960 delay buffers
    clock ss core_clk top registers        10365 pins  min 3337.5  mean 3905.1  max 4272.4 ps

The abstract gives the slice's ``core_clk`` pin 1,240.85 fF, the unbuffered
clock net of the placed slice. ``flow/top/slice_views.py`` now sets it to
20.3 fF, the load of the slice tree's root in the slice's ``4_cts.odb``
(placement estimate). The top reran from synthesis, since the Liberty is
an input of every stage. The later trees had 48 and 50 delay buffers.

2.2 Grant registers
~~~~~~~~~~~~~~~~~~~

``top_place_6`` left the grant to slice 1 at -0.2 ps with its register at
the arbiter, and the pick into it at +231.2 ps. The distances from the pin
are now 160 um for slice 0, 100 um for slices 1 and 5 and 200 um for
slice 4. The placed slacks of both paths are given below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Slice
     - Distance from pin
     - Into grant register
     - Grant to slice
   * - 0
     - 160 um
     - +140.2 ps
     - +14.8 ps
   * - 1
     - 100 um
     - +236.1 ps
     - +67.4 ps
   * - 4
     - 200 um
     - +73.1 ps
     - +16.6 ps
   * - 5
     - 100 um
     - +226.8 ps
     - +30.1 ps

2.3 Pins off the M7 straps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan, ring and clock pins leave the die on M7, the only free layer
over the slices. Where a pin stood under one of the top's M7 straps or
beside it, global route found no vertical capacity over the slice:

.. code-block:: text

    violation type: Vertical congestion
            srcs: net:scan_in[30]
            comment: capacity:0 usage:1 overflow:1
            bbox = (699.9600, 3.4200) - (700.5300, 3.9900) on Layer -

``flow/top/pins.tcl`` now leaves out every M7 track under a strap or within
0.2 um of it, and spreads the pins over the free tracks. This moved pins of
the floorplan, and the top reran from there.

3 Clock trees
-------------

The builder made one tree for ``core_clk`` with the eight slices and the
14 clock gates on its macro net and 2,776 ungated flops on a register net,
a tree below each gate, and one for ``ring_clk`` over 160 flops. The slices
need their pins about 284 ps before the top registers, and the register
branch is held back by a chain of ``BUFx24`` delay buffers. The register
latency of 790 ps follows from the slice pins at 516 ps and that offset.
The slice pins and the top registers are balanced at SS within 10 ps.

Setup repair after the tree left ten endpoints:

.. code-block:: text

    u_host_port.gen_entry[7].u_entry_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1321.5 1485.6 -164.1 (VIOLATED)
    ...
    u_host_port.u_out_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1331.0 1430.0  -99.1 (VIOLATED)
    u_slice4/rel_grant (rob_slice)       1086.4 1138.7  -52.3 (VIOLATED)

The enables of the host port's nine clock gates come from ``host_ready``
(input delay 365 ps from the registers' mean arrival) through six levels of
logic. Each gate drives 608 flops, so it is clocked about 230 ps before
them, and the enable path loses that much. The grant to slice 4 loses
52 ps to skew between its register and the slice pin.

Hold at FF failed by up to 143 ps on about 8,000 endpoints, led by the
ingress ports into the skid buffers (1,660 endpoints) and by paths between
gated and ungated branches, which part by about 100 ps at FF although they
are balanced at SS. Hold repair stopped at its buffer limit:

.. code-block:: text

    [INFO RSZ-0032] Inserted 11520 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

``cts_post.tcl`` therefore repairs setup only, and the hold misses stand.

4 Global route
--------------

Global route ran with signals on M2 to M7 and clocks on M4 to M7, and was
stopped in its extra iterations both times. The congestion reports written
every five iterations were summed by region with a scratch script. The
table gives the overflow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - First pass, fifth iteration
     - Second pass, fifth iteration
     - Second pass, tenth iteration
   * - spine, x from 550 to 650 um
     - 5,412
     - 1,080
     - 867
   * - spine, elsewhere
     - 190
     - 1
     - 1
   * - over the slice rows
     - 11,932
     - 10,452
     - 10,444
   * - strips
     - 0
     - 0
     - 0

4.1 Spine
~~~~~~~~~

In the first pass, with the platform's adjustment of 0.25 on every layer,
the spine overflowed between x = 550 and 650 um, across its whole height.
The nets there are the east merge's AND-OR tree (``u_merge_east.data_or``),
its register's output to the host port (``east_line_data``) and the east
slices' egress. Placement put the east merge at x = 500 to 650 um, between
the pins of slices 2 and 6 and those of slices 3 and 7, and the host port
at 650 to 800 um, so five 609-bit buses meet there. The tiles were over by
one to three wires of about 25. The second pass gives up 0.15 of M3 to M7
instead of 0.25 (``flow/top/grt_pre.tcl``) and keeps 0.25 on M2, and the
overflow fell to 1,080 and then 867. The rest needs the east merge spread
along the spine, with the OR of slices 2 and 6 near their pins, which was
not run. Detailed routing has not confirmed the lower adjustment.

4.2 Over the slices
~~~~~~~~~~~~~~~~~~~

Almost all the overflow over the slices comes from the 64 slice scan nets
that cross the south row on M7 (9,944 tiles). The router gives those tiles
no vertical capacity, although M7 is not in the abstract's obstructions
and the top's M7 straps cover 1.1 um in every 5.4 um:

.. code-block:: text

    violation type: Vertical congestion
            srcs: net:scan_in[1]
            comment: capacity:0 usage:1 overflow:1
            bbox = (121.4100, 16.5300) - (121.9800, 17.1000) on Layer -

Moving the pins off the straps (section 2.3) did not change it, so the cause
lies in how the router takes M7 over the slices, and it was not found. The
ring pins, most of which reach the spine through the centre channel, add
316 tiles. Bringing the slice chains to the south edge through the channels
beside each column, which hold no slice, would avoid M7 over the slices.

5 Not checked
-------------

Hold was not repaired, and no repair ran at global route. Detailed route,
fill and GDS were not run, and the final slice views do not exist yet. The
slice latency and clock pin load are estimates from the slice's clock tree
stage, before its routing.
