.. ===========================================================================
.. slice_place_1.rst  first placement of rob_slice
.. ===========================================================================

First slice placement
=====================

This run took ``rob_slice`` from synthesis through placement and timing
repair, from an export of commit ``eb9da9c`` with ``CTX_PER_SLICE`` = 8. The
outline was sized by ``flow/slice/outline.tcl`` for 56% (175.014 x 197.640 um
core), the nine macros and the 1,282 pins were placed by the hooks, and the
7,882 flops were swapped for ``SDFHx1`` after floorplan and stitched into four
chains after global placement. The run took 22 minutes.

1 Results
---------

The table gives the run's figures at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Source
   * - setup WNS / TNS, functional view
     - -12.7 ps / -150 ps
     - ``report_place.tcl``
   * - setup WNS / TNS, flow view
     - -19.8 ps / -20,914 ps
     - ``report_place.tcl``
   * - setup WNS before repair (detailed placement)
     - -189.8 ps, 8,242 endpoints failing
     - ``3_6_place_repair_timing.log``
   * - hold WNS at FF, ideal clocks
     - +0.6 ps
     - ``report_place.tcl``
   * - cells without taps and macros, SLVT share
     - 41,129, 6.2%
     - ``report_place.tcl``
   * - floorplan check
     - FAIL, 4 faults
     - ``check_floorplan.py``

2 Faults found
--------------

The floorplan check failed on the pins:

.. code-block:: text

   check_floorplan: FAIL 1071 ports off the south edge, e.g. core_clk
   check_floorplan: FAIL 870 ports on a horizontal layer, e.g. core_rst_n
   check_floorplan: FAIL pin group ingress is not west of control

The flow's own pin placer (``place_pins`` in ``3_2_place_iop``) runs after
global placement and moved every port placed by ``pins.tcl`` to the nearest
edge of its logic. The picture ``img/slice_place_1.png`` shows pins on the
north edge and the logic pulled towards them. The fix sets every slice pin
``FIRM``, which that placer leaves in place.

The CI check (``flow/slice/ci_check.tcl``) failed on the globally placed
database with lines such as ``CHECK FAIL place9878/VDD is not on VDD``. The
buffers that global placement and repair insert have no supply connection
until ORFS's final report runs ``global_connect``. The fix runs it after
global placement, detailed placement and timing repair.

3 Worst paths
-------------

Before repair, the worst path ran from the FIFO read index through an
eight-buffer chain of its fanout tree (each buffer driving about 70 mux
inputs) into the 8:1 read multiplexer and the write stage (``u_write.mem_data``).
Repair rebuilt the tree, and the functional view then ended on the request
count:

.. code-block:: text

   Startpoint: u_context.head[24]$_SDFFE_PN0P_
   Endpoint: u_release.rel_request[1]$_SDFF_PN0_
      88.2   88.2 v u_context.head[24]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     ...     22 gate levels (slot compare, four-deep run, sum, saturation)
      30.9  856.9 ^ _41889_/Y (OA21x2_ASAP7_75t_SL)
            -12.7   slack (VIOLATED)

The flow view is worse only by ``scan_en`` into the scan enables of the FIFO
flops, a path that sign-off's ``func`` mode holds constant and that ``shift``
times at 10 ns.

4 Not checked
-------------

Clock tree, routing and the slice's IR drop were not run. The CI check was
not run on this database after the supply fix.
