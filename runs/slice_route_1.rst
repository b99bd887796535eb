.. ===========================================================================
.. slice_route_1.rst  first routing of rob_slice to GDS
.. ===========================================================================

First routing of the slice to GDS
=================================

This run routed the tree of ``slice_cts_1`` on M2 to M6 (clock nets on M4 to
M6), filled the rows and streamed the GDS, by ``make slice-grt``,
``slice-route`` and ``slice-final`` at six threads from commit ``bb74c92``.
Global routing with its repair took 7.2 minutes, detailed routing 75
minutes (19.6 GB at its peak) and the final stages 4 minutes. The views of
``build/views`` were written from this database.

1 Global route
--------------

Global routing ended without overflow. Layer usage was highest on M3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              528453        158071           29.91%             0 /  0 /  0
   M3              710925        309288           43.51%             0 /  0 /  0
   M4              548474        126867           23.13%             0 /  0 /  0
   M5              662568        105909           15.98%             0 /  0 /  0
   M6              541844         18935            3.49%             0 /  0 /  0
   Total          2992264        719070           24.03%             0 /  0 /  0

With global-route parasitics the test-and-set fell to -35.8 ps, and repair
brought it back to +1.2 ps through the request count (-5.1 ps on
``rel_request[2]`` halfway). Hold repair added 940 buffers. The launching
read index sits on a leaf 38 ps later than the capturing ``seen`` bit, so
skew costs that path as much as its margin.

2 Detailed route
----------------

The router started from 13,916 violations and was down to 4 after the
fourth iteration, where it stayed through iteration 64. The four markers
are the same in each report:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_buffer.g_bank\[2\].u_half_a.u_macro net:u_buffer.g_bank\[0\].u_half_a.read_data\[0\]
     bbox = (34.2940, 141.1200) - (34.3300, 141.1680) on Layer M4

Each north data macro stands flush on the south one below it. Its lowest
pin, ``rd_out[0]``, is 48 nm above its bottom edge, and the M4 obstruction
of the macro below counts as wide metal, from which M4 needs 72 nm. The
floorplan must leave a gap between the two rows, which ``macros.tcl`` now
sets to 96 nm (two M4 pitches, which keeps the pins on their tracks). The
fix needs the flow to run again from the floorplan.

Routed wire totalled 417 mm (M2 82, M3 183, M4 82, M5 59, M6 11 mm) with
424,089 vias.

3 Final figures
---------------

The stock final report, which reads one SPEF for both corners, gave these
figures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup WNS / TNS at SS
     - +9.4 ps / 0
   * - hold WNS / TNS at FF
     - +0.05 ps / 0
   * - instances without fill (cells, taps, macros)
     - 43,786
   * - utilization
     - 57.1%
   * - router markers
     - 4 (section 2)

The picture ``img/slice_route_1.png`` shows the filled rows (blue), flops
and clock gates (orange) and the macros (grey).

4 Not checked
-------------

IR drop and sign-off's own slack are in the sign-off record. The macro gap
was not run through the flow in this run.
