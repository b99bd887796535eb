.. ===========================================================================
.. top_place_2.rst  top placement with stitched chains, ends far from pins
.. ===========================================================================

Top placement with stitched scan chains
=======================================

This run repeated the first placement (``top_place_1``) on the committed top
RTL, with the top's four scan chains stitched by location after global
placement. The slice views were still the estimates of the first run. The
chains took the core flops in three strips of equal count, west to east,
and each ran east along the south half of its strip and back west along the
north half.

1 Cause
-------

The scan output ports stand at the south edge under the two centre
columns. Chain 33 took the west strip and ended at its west end, about
400 um from its port, and the new port buffer was placed at the chain end.
Repair leaves the net between a port buffer and its port alone, so 134 fF
of wire stayed on one ``BUFx24``:

.. code-block:: text

     43.2   43.2 ^ u_mc_skid.spare_data_q[404]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     39.5   82.7 ^ scan_out_buffer_scan_out_33_/Y (BUFx24_ASAP7_75t_SL)
   1228.2 1310.9 ^ scan_out[33] (out)
   -181.8  700.2   output external delay
   -610.7   slack (VIOLATED)

2 Fix
-----

Each chain now leaves the end of its strip nearest the scan pins along the
south half and comes back along the north half, so both its ends stay near
the pins, and a new port buffer starts at its pin. The rerun is
``top_place_3``.

3 Results
---------

The table compares the two runs at the slow corner, with the same
estimated slice views.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``top_place_1``
     - ``top_place_2``
   * - setup WNS
     - -121.8 ps
     - -610.7 ps
   * - setup TNS
     - -5,030 ps
     - -6,716 ps
   * - worst path that is not a scan port
     - -121.8 ps (``host_ready``)
     - -146.0 ps (``host_ready``)
   * - hold WNS (ideal clocks)
     - +1.4 ps
     - +1.3 ps

The paths of the data flow met timing as in the first run. The
``host_ready`` paths into ``HOST_LINES`` remain, as reported there.

4 Not checked
-------------

The run stopped at placement, so no clock tree, route or sign-off ran on it,
and its slack rests on the estimated slice views.
