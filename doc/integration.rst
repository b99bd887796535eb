.. ===========================================================================
.. integration.rst  notes for chip integration
.. ===========================================================================

==================================
Stayton-ROB receive reorder buffer
==================================

-----------------
Integration notes
-----------------

1 Block
=======

Stayton-ROB is delivered as the hardened top ``rob_top`` with eight
instances of the hardened slice ``rob_slice`` inside it. The chip sees only
the top. Its outline is about 790 x 430 um (estimate, see the Stayton-ROB
specification, sections 7.2 and 9.1), and it uses M1 to M7 for signals and
M8 and M9 for power. Ports, formats and registers are given in the Stayton-ROB
interface specification.

2 Clocks
========

The block has two clocks, driven at the south edge (``core_clk``) and the
north edge (``ring_clk``) of the top.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``core_clk``
     - 909 ps
     - 10 ns
     - streams, slices and the core side of the ring crossing
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node only, asynchronous to ``core_clk``

The chip needs no phase relation between the two clocks. The crossing inside
the block is a four-phase handshake through two-flop synchronizers, and its
paths are bounded to one core period in the block's SDC. The top's clock tree
balances the slices' clock pins against the top's own registers, using the
insertion delay of the slice timing model. Clock gates sit behind
``rob_clock_gate`` and are opened in ``shift`` by ``scan_en``.

3 Resets
========

Both resets are synchronous and active low. ``core_rst_n`` is sampled on
``core_clk`` with a budget of 455 ps and ``ring_rst_n`` on ``ring_clk`` with
a budget of 5 ns, so the chip must drive each from a register in the domain
of its clock. Either domain can be reset alone.

``core_rst_n`` is registered once beside its pin. A core reset disables
every context and clears the windows, FIFOs, credits and counters. With
``core_rst_n`` low from cycle t to cycle u − 1, ``mc_ready``, ``rp_ready``
and ``host_valid`` are low from cycle t + 2 to cycle u + 2, and the first
transfer after the reset can take place in cycle u + 3. A beat taken on an
ingress stream in cycle t or t + 1 is discarded by the reset, and a host
transfer in those cycles completes. The ring keeps running, and accesses to
the block that reach its core side in cycles t + 1 to u + 2 are answered
ERROR. A ring reset holds ``ring_out_valid`` low and loses only the register
access in progress. The full rules are in the Stayton-ROB interface
specification, sections 8.7 and 9.

4 Power
=======

The block has one VDD and one VSS. Its power sources are the chip's bump
array, taken as one bump per rail every 50 um in x and y, with the two rails
offset by half a pitch. Each bump feeds the top's M9 straps under its pad,
and the top reaches the slices' M6 supply straps from M8 through M7.

The static IR-drop limit of 3% per rail is shared as 2% for the top and 1%
for the slice. The analysis uses 1.6 mW per ``fakeram7_64x256`` and 0.8 mW per
``fakeram7_256x32`` at full activity, 108.8 mW of macro power for the block,
and the logic activity of the testbench's sustained workload. A bump array
coarser than 50 um raises the top's drop and must be analysed again.

5 Register ring
===============

The block is ring node 0x05 (``rob_pkg::RING_NODE_ID``). Every frame spends
one ring cycle in the node, and frames for other nodes pass unchanged. The
node answers a request for itself either with BUSY in the request's own
slot, or with OK, DECODE or ERROR in the first empty slot after its access
has crossed to the core domain. The ring master must keep at most one
request to the block outstanding and leave at least one empty slot in every
ring revolution, and the block keeps no order between requests outstanding
together. The rules and the register map are in the Stayton-ROB interface
specification, sections 5 and 6.

6 Pins
======

The pins are placed by edge, facing the units they serve. The table gives
the sides.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Edge
     - Ports
     - Pins
     - Budget in ``func``
   * - west
     - ``mc_*``, ``rp_*``
     - 901
     - 410 ps, 455 ps
   * - east
     - ``host_*``
     - 610
     - 365 ps
   * - north
     - ``ring_*`` and the chains of slices 0 to 3, over the gaps between
       slices
     - 164
     - 5 ns, 20%
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, the top's chains and the
       chains of slices 4 to 7, over the gaps between slices
     - 43
     - 455 ps, 20%

Each budget is the part of the cycle outside the block and applies to every
signal of the interface in both directions. ``mc_ready``, ``rp_ready`` and
``host_valid`` are driven straight from registers.

Scan has 36 chains with ports ``scan_in[35:0]`` and ``scan_out[35:0]``.
Chains 31 to 0 are the slices' chains (four per slice), chains 35 to 33 the
top's ``core_clk`` chains and chain 32 its ``ring_clk`` chain. ``scan_en``
must be held at 0 in functional operation.

7 Hand-off views
================

The Makefile builds the views below from the routed databases of both
levels.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Top (``rob_top``)
     - Slice (``rob_slice``)
   * - GDS
     - full layout, slices merged
     - full layout
   * - LEF
     - abstract for chip placement
     - abstract used by the top
   * - Liberty
     - timing model at SS, TT and FF
     - timing model at SS, TT and FF, used by the top
   * - netlist
     - Verilog, with the slices as instances
     - Verilog
   * - SPEF
     - extracted parasitics of the top
     - extracted parasitics of the slice
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``, with the partition budgets

The SRAM macros come with a typical-only timing view, so every SRAM arc in
the SS and FF timing models rests on that view derated by 10%, and is an
estimate. The ring register map is part of the interface specification.

8 Status
========

The sign-off status of each level, the targets against the measured results,
and what has not been signed off yet are given in the README and the run
records.
