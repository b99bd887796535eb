.. ===========================================================================
.. top_grt_probe_2.rst  global route probe of the second top placement
.. ===========================================================================

Global route probe of the second top placement
==============================================

The placed database of ``top_place_2`` (estimated slice views, slices
obstructed on M1 to M6) was routed globally in a scratch session to see
where the spine and the edge pins crowd, before any clock tree. The router
ran with the platform's layer adjustment of 0.25 on M2 to M7, five
congestion iterations and congestion allowed, so the figures show demand
and not a routable result. The ``scan_en`` net was still unbuffered with
10,547 loads in this placement.

1 Results
---------

The router's final report:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2175882        940010           43.20%             5 /  0 / 9273
    M3             2745419        866350           31.56%             0 /  3 / 995
    M4             2092237        814632           38.94%             5 /  0 / 8149
    M5             2008941        624580           31.09%             1 /  3 / 630
    M6             1286067        447959           34.83%             6 /  0 / 4025
    M7             1286926         86889            6.75%             0 /  2 / 721
    Total         11595472       3780420           32.60%            17 /  8 / 23793

The overflow of the congestion report was summed by region. The table
gives the sums.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Region
     - Overflow
   * - spine, x from 550 to 700 um
     - 5,475
   * - spine, elsewhere
     - 2
   * - over the slice rows, mostly beside the north and south pins
     - 10,626
   * - strips
     - 1

2 Diagnosis
-----------

In the spine, the overflow lies between the centre and the east end, where
the four east slices' egress buses (609 bits each), the centre merge
output and the east merge register meet the host port's skid FIFO. The
rest of the spine, with the broadcast bus and the west merge, has room.

Over the slices, the router has no horizontal track on M2 to M6, and the
scan pins (south edge) and ring pins (north edge) stand over the two centre
columns. Nets of ``scan_out``, ``scan_in``, ``ring_in_frame`` and
``ring_out_frame`` take most of that overflow, from horizontal jogs at the
pins, which only M7 (vertical) can serve there.

3 Open
------

The probe is not a stage of the flow, and it was not repeated with the
slice abstract, a clock tree or more iterations. Two changes are to be
judged at the next global route: keeping the host port's FIFO in the east
strip rather than in the spine east of the centre, and bringing each scan
and ring pin over the channel or column where its net turns into the
spine.
