.. ===========================================================================
.. slice_place_2.rst  slice placement with pins and supplies held
.. ===========================================================================

Slice placement with pins and supplies held
===========================================

This run repeated ``slice_place_1`` from an export of commit ``c66ae5d``,
which keeps the pins ``FIRM`` and connects the supplies of added cells. The
slice RTL of that commit gives the FIFO's header bits a read index of their
own. The run took 14 minutes at six threads: synthesis 1.5, floorplan 1.4,
global placement 6.1, resizing 1.5, detailed placement 1.4 and timing repair
1.9 minutes.

1 Results
---------

The table compares the two runs at the slow corner, with hold at the fast
corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``slice_place_1``
     - ``slice_place_2``
   * - flops swapped for ``SDFHx1``
     - 7,882
     - 7,891
   * - core outline (um)
     - 175.014 x 197.640
     - 175.014 x 195.480
   * - utilization (cells, taps, macros)
     - 54.4%
     - 54.8%
   * - setup WNS / TNS, functional view
     - -12.7 / -150 ps
     - -3.1 / -3.1 ps
   * - setup WNS / TNS, flow view
     - -19.8 / -20,914 ps
     - -3.1 / -36.0 ps
   * - hold WNS at FF, ideal clocks
     - +0.6 ps
     - +0.1 ps
   * - cells without taps and macros, SLVT share
     - 41,129, 6.2%
     - 40,760, 5.7%
   * - floorplan check
     - FAIL (pins)
     - PASS
   * - CI check, ``func`` and ``shift``
     - FAIL (open supplies)
     - PASS

The floorplan check read four chains of 1,972 to 1,973 flops, each from its
``scan_in`` to its ``scan_out``, both channels at 20.00 um, and the pin
groups at 2.1 to 57.5 um (ingress), 82.6 to 91.6 um (control) and 116.6 to
175.0 um (egress). The picture is ``img/slice_place_2.png`` (logic blue,
flops and clock gates orange, macros grey, pins red) and the floorplan
``img/slice_floorplan_2.png``.

2 Worst path
------------

The one failing endpoint in the functional view is the test-and-set of the
window bitmap, which the specification fixes at one cycle:

.. code-block:: text

   Startpoint: u_fifo.header_index[0]$_SDFFE_PN0P_
   Endpoint: u_context.seen[96]$_SDFF_PP0_
      75.9   75.9 v u_fifo.header_index[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_SL)
     101.0  229.0 v place11296/Y (BUFx2_ASAP7_75t_SL)
      37.9  397.6 v place9066/Y (BUFx10_ASAP7_75t_L)
     ...     header multiplexer, group compare, window test, accept
      13.9  853.7 ^ _46948_/Y (AOI21x1_ASAP7_75t_SL)
            -3.1   slack (VIOLATED)

The path has 22 levels and no margin left for the clock tree and routing.
The flow view adds ``scan_en`` into the scan enables of the egress register
(-1.5 ps), which sign-off's ``func`` mode does not time.

3 Observations
--------------

The placer packed the logic into the west and middle of the logic band, and
the egress register does not sit under the egress pins, which are 116.6 to
175.0 um along the south edge. The egress outputs have 622 ps inside the
slice against the 260 ps budget outside, so this costs no slack now.

4 Not checked
-------------

Clock tree, routing, the slice's IR drop and sign-off's slack were not run.
``signoff run --early`` on the globally placed database passed lock,
placement (taps), exceptions and constrained, and failed sdc only because
the slice's configuration gives no ``[[timing.port]]`` for its partition
budgets.
