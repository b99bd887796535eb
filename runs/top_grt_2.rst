.. ===========================================================================
.. top_grt_2.rst  top clock tree and global route, pins over gaps
.. ===========================================================================

Top clock tree and global route with pins over the gaps
=======================================================

This run took ``rob_top`` on commit ``ba1898a`` from synthesis to global
route at four threads, on the views of the routed slice of
``slice_route_1``. Its slice LEF is byte for byte that of
``slice_route_2``. It checked three changes: the host port's clock-gate
enables, the north and south pins over the gaps between slices, and hold
repair with the HB delay cells. Global route was stopped in its sixth
extra iteration, when the congestion report showed the cause below.

1 Results
---------

The table gives the figures after each step, at SS with placement
parasitics for setup and FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``top_grt_1``
     - ``top_grt_2``
   * - setup WNS after the tree, before repair
     - not recorded
     - -157.4 ps
   * - setup WNS after setup repair
     - -169.0 ps
     - -99.5 ps (375 endpoints)
   * - setup WNS after hold repair
     - not run
     - -124.4 ps (TNS -8,951 ps)
   * - hold WNS after repair
     - -128.1 ps (not repaired)
     - -44.7 ps, 9,940 hold buffers
   * - host port clock-gate enables
     - -164.1 ps
     - met
   * - top register latency at SS, min / mean / max
     - 790 (mean)
     - 688 / 780 / 894 ps
   * - overflow over the slices, fifth iteration
     - 10,452
     - 7,207

Before repair, the worst setup groups were the grants to the slices
(-200 ps), the scan ports (-154 ps, the placement estimate of the channel
runs, left out of setup repair) and ``host_ready`` into the host output
register's 608 hold multiplexers (619 endpoints, -146 ps). Setup repair
mended the last group and left the grants, led by ``u_slice4/rel_grant`` at
-99.5 ps. The slice grants have a budget of 80 ps after the slice's clock,
and their registers are clocked up to 100 ps after the slice registers.

Hold repair inserted 9,940 buffers against 10,185 failing endpoints, led
by the multicast inputs into the skid buffers (1,152 endpoints, -256 ps)
and the host port's own paths (922 endpoints, -165 ps). The top's
registers spread over 206 ps at SS and 159 ps at FF, so hold at the ports,
which count from the registers' mean arrival, needs up to a quarter of a
period of delay.

2 Overflow over the slices
--------------------------

Nearly all the overflow over the slices came from the ring outputs:

.. code-block:: text

    7368 Horizontal congestion  ring_out_frame[*]   at x 68, y 400 um
     307 Horizontal congestion  scan_out[*]         at x 151, y 428 um
     307 Horizontal congestion  ring_out_valid      at x 209, y 424 um

Global placement put the ring node's output flops and their port buffers
at the north end of the west strip (``output1670`` of
``ring_out_frame[5]`` at x 9.3, y 418.5 um), the placeable area nearest to
the pins over channel 1. From there a net has to cross slice 0
horizontally, and no horizontal layer is free over a slice. ``into_spine.tcl``
now moves every cell on a net of a north or south pin over a channel (at
most four loads, so not the scan enable's tree) to the spine at that
channel's mouth, before detailed placement.

3 Not checked
-------------

Global route did not finish and no repair ran at global route. The first
try of this run stopped after its setup repair, because OpenROAD has no
``reset_path``. ``cts_post.tcl`` now uses ``unset_path_exceptions``.
