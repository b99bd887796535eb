.. ===========================================================================
.. views_1.rst  first build of the top's hand-off views
.. ===========================================================================

First build of the top's hand-off views
=======================================

``rob_top`` holds eight hardened ``rob_slice`` instances. ``make views``
builds the slice's views (``make slice-views``) and then the top's
(``make top-views``, ``mk/views.mk`` and ``flow/top/views.tcl``) into
``build/views/top``. In this run the top's views were written at two
threads from the final database of ``top_route_2``
(``build/flow_top/results/asap7/rob_top/base/6_final.odb`` with the
``.spef``, ``.v`` and ``.gds`` that its final report and GDS step wrote),
against the slice views in ``build/views`` of ``slice_route_2``. The
top-views step took under 4 minutes.

1 Views
-------

The table lists every file of ``build/views/top`` with its size and its
source. Each Liberty model was written in an OpenROAD session of its own,
with only that corner's standard-cell releases and the slice model of the
same corner loaded. The top's SPEF was read, and the functional SDC was
read from a copy without ``set_driving_cell``.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - File
     - Bytes
     - Source
   * - ``rob_top.gds``
     - 173,571,282
     - ``6_final.gds``, with the slice's GDS merged by the flow
   * - ``rob_top.lef``
     - 276,100
     - ``write_abstract_lef -bloat_occupied_layers`` of the final database
   * - ``rob_top.v``
     - 7,184,026
     - ``6_final.v``
   * - ``rob_top_ss.lib``
     - 1,367,988
     - ``write_timing_model``, SS
   * - ``rob_top_tt.lib``
     - 1,361,501
     - ``write_timing_model``, TT
   * - ``rob_top_ff.lib``
     - 1,360,332
     - ``write_timing_model``, FF
   * - ``rob_top_ss.spef``, ``rob_top_tt.spef``, ``rob_top_ff.spef``
     - 117,182,653 each
     - ``6_final.spef``
   * - ``rob_top.func.sdc``, ``rob_top.shift.sdc``
     - 6,727 and 4,601
     - the committed constraints

The kit has one set of extraction rules (``rcx_patterns.rules``, one
density model). The top's final report extracts with model index 0, as the
slice's view step does, so the three SPEF files are one extraction under
three names and are byte for byte equal. The netlist holds one module,
``rob_top``, whose logic is flat, and instantiates ``u_slice0`` to
``u_slice7`` as ``rob_slice`` by reference. The slice's own netlist is
``build/views/rob_slice.v``. The SDC views source the sign-off package's
``sdc.tcl`` for ``at_mean_arrival``, which the receiver must provide.

2 Timing models
---------------

Slack in each model's session was as follows (functional SDC, ``scan_en``
free as in the layout flow, propagated clocks, no driving cell).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Setup TNS (ps)
   * - SS
     - -209.9
     - +17.2
     - -10,896.9
   * - TT
     - +31.8
     - +7.2
     - 0.0
   * - FF
     - +145.2
     - -11.0
     - 0.0

Every session found 603 drivers without parasitics: 599 are the clock
tree's dummy loads (``clkload*``) and 4 are tie outputs, none with a load.
The corners differ as they should on the output arcs. The next table gives
``core_clk`` to ``host_valid`` at the smallest load of the table
(1.44 fF) and the clock tree paths of ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``host_valid`` rise
     - 949.0
     - 745.3
     - 631.3
   * - ``host_valid`` fall
     - 943.5
     - 743.0
     - 630.6
   * - ``core_clk`` max clock tree path (rise)
     - 781.0
     - 628.5
     - 546.6
   * - ``core_clk`` min clock tree path (rise)
     - 384.3
     - 321.6
     - 410.1

The minimum clock tree path at FF lies above those at SS and TT. At TT the
earliest sink in ``report_clock_latency`` is the clock pin of ``u_slice4``
(305.5 ps to the pin, 154.2 ps inside the slice), while at FF it is the
register ``u_merge_east.out_addr[9]`` (389.6 ps, against 460.7 ps for the
same register at TT), although the path to ``u_slice4/core_clk`` takes
272.3 ps at FF. Why the slices' pins drop out at FF was not traced.

3 Abstract
----------

The LEF describes a block of 817.344 x 438.210 um with 1,718 signal pins
and two supply pins. ``VDD`` and ``VSS`` are the M9 straps of the top grid,
114 rectangles each. M8 straps are not pins. Every layer from M1 to M9 is
obstructed over the whole outline, as are the threshold-voltage implant
layers, because the top has shapes on each of them. The M9 obstruction also
covers the supply pins. The signal pins lie on the edges of the next table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Pins and layer
     - Ports
   * - west
     - 901 on M4
     - ``mc_*`` and ``rp_*``
   * - east
     - 610 on M4
     - ``host_*``
   * - north
     - 164 on M5 and M7
     - ``ring_*`` and 32 scan ports
   * - south
     - 43 on M5 and M7
     - ``core_clk``, ``core_rst_n``, ``scan_en`` and 40 scan ports

4 Checks
--------

The checks of the table were run on the files of ``build/views/top``. Each
check of the target's recipe and of ``views.tcl`` was also run once on a bad
input, and failed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Result
     - Bad input
   * - ``read_liberty`` in a fresh session, each model
     - one cell, 1,731 pins, at every corner (the slice's three models: one
       cell, 1,295 pins)
     - a model cut short: STA-1866
   * - ``read_lef`` after the technology LEF
     - ``rob_top``, 1,720 pins, supplies on M9
     - a LEF cut short: ODB-0292
   * - GDS (``klayout`` module, in the recipe)
     - ``rob_top`` is the only top cell, 8 instances of ``rob_slice``, whose
       425,460 shapes and 594,793 instances equal the slice's GDS
     - the slice emptied, the slice's GDS given as the top, and the slice
       GDS of an earlier slice build: each failed
   * - netlist (in the recipe)
     - 8 ``rob_slice`` instances, no ``rob_slice`` module
     - 7 instances, and a ``rob_slice`` module appended: each failed
   * - one release per Liberty group (``views.tcl``)
     - 15 libraries at each corner
     - a second SIMPLE RVT FF file of the same release: FLW-0930
   * - no driving cell left in the model's SDC (``views.tcl``)
     - one ``set_driving_cell`` removed
     - the command inside an ``if`` on one line: FLW-0931
   * - content key
     - a second run with only file dates changed wrote nothing
     - one added line in ``views.tcl`` made the step due

The GDS check compares only the slice cell's own shapes. The 207 cells that
the top and the slice both define (standard cells and vias) carry every
shape twice after the merge. In each of them the merged cell holds exactly
two copies of the shapes in the slice's GDS, so the layout is unchanged,
but the file is larger than it needs to be.

5 Not built or not checked
--------------------------

The top has no shift-mode timing model. The slice's views in this run are
those of the base variant in functional mode, without the ECO stage. The
slice's FF model of that build was written with both SIMPLE RVT FF releases
of the kit loaded (STA-1140 in its log), and the top's FF model reads it.

``make views`` was not run from end to end. The working tree held
uncommitted changes to the slice's flow, constraints and configuration and
to the top's RTL and layout scripts, so the content keys of both levels had
changed, and the target would have rebuilt both levels. The top's views were written by the top-views
recipe alone, from a makefile that includes ``mk/views.mk`` with no rule
for the stages above it. A test of the target with make's ``-o`` option on
the top's final stamp and the slice models did not hold back the stages
above them: make still visits the prerequisites of an ``-o`` file. It
rebuilt the base slice's synthesis, floorplan, global and detailed
placement in ``build/flow_slice`` and started the timing repair after
placement before it was stopped.
The placed files of the base variant (up to ``3_place.odb``) are therefore
no longer those that ``slice_route_2`` routed. The routed and final slice,
``build/views`` and the top's build were not touched.
