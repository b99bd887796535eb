.. ===========================================================================
.. slice_place_3.rst  slice placement at four contexts
.. ===========================================================================

Slice placement at four contexts
================================

This run took ``rob_slice`` from synthesis through placement and timing
repair with ``CTX_PER_SLICE`` = 4, from the scan stitch of commit
``5e21e8e``. ``make slice-place`` ran at six threads in 11 minutes:
synthesis 0.8, floorplan 1.3, global placement 4.4, resizing 1.2, detailed
placement 1.2 and timing repair 1.4 minutes.

1 Results
---------

The table compares the run with the last one at eight contexts. Slack is
taken at the slow corner with ideal clocks, hold at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``slice_place_2`` (8 contexts)
     - ``slice_place_3`` (4 contexts)
   * - cells after synthesis
     - 40,845
     - 34,218
   * - flops swapped for ``SDFHx1``
     - 7,891
     - 7,246
   * - core outline (um)
     - 175.014 x 195.480
     - 175.014 x 186.840
   * - utilization (cells, taps, macros)
     - 54.8%
     - 55.0%
   * - setup WNS / TNS, functional view
     - -3.1 / -3.1 ps
     - +9.4 / 0 ps
   * - setup WNS / TNS, flow view
     - -3.1 / -36.0 ps
     - +5.6 / 0 ps
   * - hold WNS at FF, ideal clocks
     - +0.1 ps
     - +0.1 ps
   * - cells without taps and macros, SLVT share
     - 40,760, 5.7%
     - 34,786, 4.7%
   * - standard-cell area
     - 5,834 um²
     - 5,085 um²
   * - lockup latches
     - none
     - 9
   * - floorplan check
     - PASS
     - PASS

Before repair, detailed placement ended at -71.1 ps over 3,286 endpoints,
nearly all of them ``scan_en`` into the scan enables in the flow view. Repair
resized 120 cells and added 10 buffers. The picture is
``img/slice_place_3.png`` (logic blue, flops and clock gates orange, macros
grey, pins red).

2 Scan chains
-------------

The stitch of ``slice_place_2`` ordered flops by location alone, so a chain
passed from one clock branch to another 4,719 times on this placement. The
slice has ten branches: ``core_clk`` and the outputs of the eight FIFO entry
gates and the write line gate. The stitch now sweeps the flops of one branch
at a time in horizontal bands, takes the branches in turn, and cuts the
sequence into four chains of 1,811 or 1,812 flops. A ``DLLx1`` latch, open
while the clock of the flop before it is low, sits at each of the nine
branch changes:

.. code-block:: text

   Scan chain 1: lockup latch scan_lockup_1_0 from core_clk to u_fifo.g_entry\[0\].entry_clk
   Scan chain 1: lockup latch scan_lockup_1_1 from u_fifo.g_entry\[0\].entry_clk to u_fifo.g_entry\[1\].entry_clk
   ...
   Scan chain 3: lockup latch scan_lockup_3_2 from u_fifo.g_entry\[7\].entry_clk to u_write.line_clk
   Scan chains: 9 lockup latches

The latches are ``scan_lockup_1_0`` to ``scan_lockup_1_2``,
``scan_lockup_2_0`` to ``scan_lockup_2_2`` and ``scan_lockup_3_0`` to
``scan_lockup_3_2``. Chain 0 stays on ``core_clk``. Measured on this
placement, the wire between consecutive scan cells fell from 34.3 mm to
24.3 mm. The floorplan check follows the chains through the latches and
fails a branch change without one. Its negative case now also bypasses
``scan_lockup_1_0``, which it reports as
``FAIL 1 chain steps change clock branch without a lockup latch``.

3 Worst path
------------

The worst endpoint in the functional view is still the test-and-set of the
window bitmap, now with 9.4 ps to spare:

.. code-block:: text

   Startpoint: u_fifo.header_index[0]$_SDFFE_PN0P_
   Endpoint: u_context.seen[2]$_SDFF_PP0_
    107.9  107.9 ^ u_fifo.header_index[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     88.8  196.7 ^ place9652/Y (BUFx10_ASAP7_75t_L)
     ...     header multiplexer, group compare, window test, accept
     12.5  841.1 ^ _58282_/Y (AOI21x1_ASAP7_75t_SL)
             9.4   slack (MET)

The read index flop is an ``SDFHx1`` with 124 ps of output slew, and its
fanout tree takes another 135 ps before the logic starts. Placement cannot
size the flop up, because ``SDF*`` is barred for synthesis, so repair after
the clock tree may use ``SDFHx2`` to ``SDFHx4``. The ten worst endpoints are
all ``seen`` bits, within 3.6 ps of each other.

4 Not checked
-------------

The clock tree, routing and sign-off's slack follow in later runs. Hold is
at ideal clocks only.
