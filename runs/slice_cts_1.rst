.. ===========================================================================
.. slice_cts_1.rst  slice clock tree and SRAM clocks
.. ===========================================================================

Slice clock tree and SRAM clocks
================================

The tree was built on ``slice_place_3`` by ``make slice-cts`` at six threads,
with clock wires taken on M5 (``set_wire_rc -clock -layer M5``) and the nine
SRAM clock pins left open during the build. TritonCTS characterized
``BUFx24_ASAP7_75t_L`` only and built eleven nets: ``core_clk`` to the nine
clock gates (three buffers), ``core_clk_regs`` to 2,158 flops (158 buffers,
depth 4 to 5) and one tree below each gate (38 to 57 buffers, depth 2 to 3).
After the build, ``flow/slice/cts_post.tcl`` joins the SRAMs to the tree,
reads the SDC again with the built tree, and repairs setup and hold. The
final version of the stage took 2.5 minutes. Four versions of the SRAM
connection were run, and the table below gives their figures. The
pre-repair slack is the flow view at both corners, before and after the
exception on ``scan_en`` described in section 2.

1 SRAM connection
-----------------

Each SRAM clock pin lies 19 to 121 um from the nearest leaf buffer of
``core_clk_regs``, across the macro channels. The four connections gave
these SRAM latencies at SS (placement estimate, mean of early and late) and
these repair results:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Connection
     - SRAM mean / max (ps)
     - Pre-repair setup / hold (ps)
     - Hold buffers
     - After repair setup / hold (ps)
   * - on the nearest leaf net
     - not measured
     - -195.2 / -256.2
     - stopped
     - stopped
   * - buffer beside the pin, fed from the leaf's input net
     - 331.5 / 376.5
     - -10.9 / -94.3
     - 5,326
     - +3.5 / +9.3
   * - the leaf's input net, no buffer
     - 374.4 / 489.9 (FF)
     - -19.3 / -313.6
     - 7,836, then ``RSZ-0060``
     - failed
   * - repeater halfway and ``BUFx24`` at the pin, tap chosen by arrival
     - 283.3 / 330.3
     - -4.3 / -59.0
     - 3,649
     - +1.2 / +7.1

On the leaf net, five SRAMs shared ``clknet_leaf_17_core_clk_regs`` with up
to 120 um of wire each. On the leaf's input net without a buffer, four pins
of 25 fF and their wire slowed that net and its other leaves. A ``BUFx4`` at
the pin took 66 ps to drive the 25 fF pin at SS, which a ``BUFx24`` does in
about 25 ps. The final connection puts a ``BUFx12f`` repeater halfway along
the wire and a ``BUFx24`` beside the pin, and tries the first four levels
above the nearest leaf as tap. The level that clocks the SRAM nearest the
registers' mean is kept:

.. code-block:: text

   SRAM clock: u_buffer.g_bank\[0\].u_half_a.u_macro from clknet_0_core_clk_regs, 4 levels above its leaf, 319.9 ps (registers 300.4 ps; levels 1 to 4: 374 338 322 320)
   SRAM clock: u_buffer.g_bank\[2\].u_half_b.u_macro from clknet_3_4_0_core_clk_regs, 2 levels above its leaf, 302.1 ps (registers 300.4 ps; levels 1 to 4: 338 302 274 279)
   SRAM clock: u_buffer.u_meta.u_macro from clknet_3_5_0_core_clk_regs, 2 levels above its leaf, 286.6 ps (registers 300.4 ps; levels 1 to 4: 323 287 263 262)

These arrivals are the late ones at SS. The two outer half-A macros of the
north row stay 15 to 20 ps late, because no level of the tree runs nearer
to them.

2 Constraints after the tree
----------------------------

The first run repaired 5,679 endpoints, led by ``scan_en`` into the clock
gates' ``SE`` at -195 ps. The flow leaves ``scan_en`` free, so that hold
repair sees the shift paths, and with propagated clocks its 570 ps input
budget no longer fits before the gates, whose clock arrives 160 ps before
the registers'. Sign-off holds ``scan_en`` low in ``func`` and times it at
10 ns in ``shift``, so ``cts_post.tcl`` adds ``set_false_path -setup -from
scan_en`` to the flow's constraints only. Hold on those paths stays timed.

The SRAMs have a 50 ps hold on every input and a typical view only. The flow
gives their clock pins 18 ps of hold uncertainty against the registers' 8,
so that the SRAM inputs are repaired to 20 ps. The first try named the pins
by their full names, which matched nothing and left 8 ps in the checks. The
pins are now taken from the cells.

3 Clock figures
---------------

The table gives the latency at the clock pins of the repaired tree
(``4_cts.odb``, placement estimate with M5 clock wires), from
``make slice-clock-report``. Minimum and maximum are the early and late
arrivals with the 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Pins
     - SS min
     - SS mean
     - SS max
     - TT mean
     - FF min
     - FF mean
     - FF max
   * - 7,246 flops
     - 239.8
     - 283.9
     - 345.1
     - 211.0
     - 140.5
     - 170.9
     - 223.4
   * - 9 lockup latches
     - 256.5
     - 286.9
     - 340.3
     - 213.4
     - 154.4
     - 173.1
     - 215.8
   * - 9 SRAMs
     - 237.2
     - 283.3
     - 330.3
     - 218.6
     - 151.5
     - 183.0
     - 209.5
   * - 9 clock gates
     - 111.3
     - 121.0
     - 130.9
     - 87.9
     - 64.8
     - 70.5
     - 76.5

The branches below the gates have means of 272.6 to 281.3 ps at SS. The
``core_clk`` branch has 298.2 ps, 18 ps more than before the SRAM taps were
added, since five of them hang on its first net.

4 Not checked
-------------

The figures use placement parasitics. Routed latency and skew are given in
the routing record.
