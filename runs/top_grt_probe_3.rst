.. ===========================================================================
.. top_grt_probe_3.rst  global route probe of one scan net
.. ===========================================================================

Global route probe of one scan net over a slice
===============================================

``top_grt_1`` left about 10,000 tiles of overflow over the slices, nearly
all on the 64 slice scan nets, which leave the south die edge under a slice
and climb over the south row on M7. Its reports gave those tiles no vertical
capacity, although the slice abstract obstructs only M1 to M6 and the top's
M7 straps cover 1.1 um in every 5.4 um. This probe looked for the cause on
the placed database of ``top_grt_1`` (``3_place.odb``, four-context
abstract), in a scratch OpenROAD session at four threads.

1 Method
--------

Every signal net except the ones named below was taken out of the database,
and global route ran with the flow's layer settings. The guides of
``scan_in[5]`` were then printed. Its top pin is on the south edge at
x = 310.4 um, under slice 5 (x 226.4 to 403.5 um, y 0 to 189 um), and its
slice pin is on slice 5's port edge at the spine.

.. code-block:: tcl

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.25
    set_global_routing_layer_adjustment M3-M7 0.15
    global_route -verbose -allow_congestion

2 Results
---------

The table gives the route of ``scan_in[5]`` in each case.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Nets kept, layers
     - Extra iterations
     - Route of ``scan_in[5]``
   * - 32 slice scan inputs, 32 outputs and 132 ring nets, M2 to M7
     - 45
     - west on M6 along the die edge to the channel at x = 227 um, north
       on M5 in the channel, east along the spine on M4
   * - ``scan_in[5]`` alone, M2 to M7
     - 27
     - the same detour, north on M3 in the channel
   * - ``scan_in[5]`` alone, M6 and M7 only
     - 27
     - the same detour, north on M7 in the channel
   * - ``scan_in[5]`` alone, M6 and M7, top pin moved to x = 313.2 um,
       2.6 um from the nearest strap
     - 27
     - the same detour

Even a single net, with its pin clear of every strap, does not take M7 over
the slice, and the router needs extra iterations to find the channel. The
capacity that the router gives M7 over a slice is therefore zero, whatever
the straps do, and the cause lies in how the router treats the hardened
block. It was not found in the router's documented settings.

3 Fix
-----

Every pin of the north and south edges now stands over a gap with no slice
under it: the west strip, the three channels and the east strip. Each
slice's four chains leave through the gap beside its column, on the edge
that its row touches. The ring inputs take the centre channel and the ring
outputs the channel east of it, since R10 found the centre channel too
small for all 132 ring pins. ``core_clk``, ``core_rst_n``, ``scan_en`` and
the top's own chains take the centre channel of the south edge. The
floorplan check now fails a north or south pin over a slice.

4 Not checked
-------------

The probe did not route the full design with the new pins. The next top
run does. The cause inside the router was not found, so a net that the
placer puts across a slice on M7 would meet the same wall.
