.. ===========================================================================
.. top_split_1.rst  the slice's timing model against flat timing
.. ===========================================================================

The slice's timing model against flat timing
============================================

The top is timed, repaired and signed off with each slice as its Liberty
timing model. Flat timing of the results of ``top_eco_3`` (``make_signoff_3``,
section 5) fails functional setup at SS by 72.3 ps, where sign-off through
the model reads -18.3 ps. This record compares the two by slice interface,
finds why they differ, and changes how the model is written.

1 Runs
------

All on the build of ``make_signoff_3`` (top ``top_eco_3``, slice
``slice_eco_4``), with the same top netlist, SPEF and SDC:

- flat timing, the own check (``make flat-timing``), in ``make_signoff_3``;
- ``make slice-model-timing`` (``scripts/model_timing.tcl``), the same top
  with each slice as its model, as the top's flow and sign-off read it, which
  reports the same interface groups as flat timing and the slew at the
  slices' input pins;
- the same with the model written by the changed ``flow/slice/views.tcl``
  (section 4) for the functional mode at SS and FF, in a scratch folder;
- the same with that model written with a 50 ps transition on ``core_clk``
  as well (a probe form of ``views.tcl``, not committed).

2 By interface
--------------

Worst slack through the slices' pins of each interface, in ps. "Scalar" is
the model as the flow wrote it, "tables" the changed model, "clock 50" the
changed model written with a 50 ps clock transition.

.. list-table:: Functional setup at SS
   :header-rows: 1
   :widths: 20 16 16 16 16

   * - Interface
     - flat
     - scalar
     - tables
     - clock 50
   * - ingress
     - -72.3
     - -14.8
     - -57.7
     - -45.8
   * - release
     - -41.9
     - +16.2
     - -7.1
     - +5.5
   * - egress
     - -3.3
     - -8.6
     - -8.6
     - -21.7
   * - registers
     - -19.1
     - +67.4
     - -4.7
     - +7.9
   * - reset
     - -1.7
     - +100.1
     - +12.6
     - +25.2
   * - scan
     - -71.5
     - +13.8
     - -27.0
     - -14.4

.. list-table:: Functional hold at FF
   :header-rows: 1
   :widths: 20 16 16 16 16

   * - Interface
     - flat
     - scalar
     - tables
     - clock 50
   * - ingress
     - +46.0
     - +51.8
     - +51.8
     - +45.5
   * - release
     - +5.0
     - +14.8
     - +14.8
     - +7.6
   * - egress
     - +49.5
     - +64.8
     - +64.8
     - +71.6
   * - registers
     - +50.5
     - +64.8
     - +64.8
     - +57.7
   * - reset
     - +128.5
     - +135.5
     - +135.5
     - +128.4
   * - scan
     - +75.2
     - +63.9
     - +63.9
     - +57.6

In shift mode the scalar model and flat timing agree on the worst slack
(setup +23.6 ps at SS, and at FF +261.6 ps), and the interface figures
differ as in the functional mode. Flat hold at FF is +0.4 ps in both modes
(inside a slice), where the model reads -5.3 ps at the top's ingress skids.

3 Causes
--------

**Scalar constraints.** ``write_timing_model`` writes each input's setup and
hold as one number, valid at the input transition the model was written
with, which is none: the views are written without a driving cell
(``views_1``). On the worst flat path the top's net arrives at
``u_slice3/in_data[158]`` with 490.5 ps of slew, and the slice's first cell
behind it (``hold15592``, a BUFx2) then takes 267.6 ps with the wire, where
the model's setup of 3.2 ps holds at no slew:

.. code-block:: text

    pin("in_data[158]") { ... timing_type : setup_rising;
                          rise_constraint(scalar) { values("3.21832"); } }

**No slew limit at the slices' pins.** The model's pins carry no
``max_transition``, so neither the top's repair nor sign-off's electrical
check holds the slices' inputs to the kit's 320 ps. Of the 5,064 slice
input pins, 501 are over 320 ps at SS and 1,945 over 150 ps, the worst
``u_slice3/in_hdr[1]`` at 1,357.5 ps (``make slice-model-timing``). Most
are ``in_data`` (1,475 over 150 ps), ``in_hdr`` (192) and ``reg_wdata``
(171). In flat timing those slews reach the first cells inside the slices,
which no check reads.

**The clock's own slew.** The model is written with an ideal clock at
``core_clk``, where the top's taps give the slices about 55 ps at SS. With
a 50 ps clock transition the slice's registers are clocked about 12 ps
later: input setup and output hold read better, input hold and output setup
worse (the "clock 50" column), and input hold then lies within 2.6 ps of
flat timing on the ingress, release and reset groups.

4 Change
--------

``flow/slice/views.tcl`` now writes each model six times, with 0, 50, 100,
200, 320 and 640 ps on the data inputs, and ``flow/slice/slew_tables.py``
merges them: each setup constraint becomes a table over the input's
transition (``constrained_pin_transition``), hold keeps the value at no
slew, where it is largest, and every constrained input pin gets
``max_transition : 320``. For ``in_data[158]`` at SS the setup reads 3.2,
20.2, 32.1, 48.7, 64.5 and 106.6 ps at those transitions. With it, the
model's setup by interface lies within 14.3 to 44.5 ps of flat timing
(57.5 to 101.8 ps before), on the optimistic side, and its hold is as
before, 6 to 15 ps optimistic on inputs and outputs and 11 ps pessimistic on
scan. The clock's slew is left ideal, since a fixed transition would make
one side of the interface more optimistic (section 3).

The views of the slice change, so the top's flow, which reads them from
synthesis on, runs again in the next ``make signoff``. Its repair then
holds the slices' inputs to 320 ps and times their setup at the slew they
get.

5 The top's flow on the changed views, to global route (top_split_1b)
---------------------------------------------------------------------

A clean clone of ``764c5b2`` with a copy of the slice's results of
``make_signoff_3`` rebuilt the slice's views before its ECO with the change
and ran the top from synthesis to global route. Synthesis and the
floorplan came out identical. It was not routed.

.. code-block:: text

                              make_signoff_3 (scalar)   changed views
    placement repair_design   311 buffers, 137 nets     341 buffers, 154 nets
    after the tree            -52.6 / +5.5, TNS -2213.3 -32.4 / +0.9, TNS -1038.0
    global route, final       -27.6 / +3.5, TNS -620.1  -86.5 / -2.2, TNS -970.3
    slice inputs over 320 ps  568 (estimate)            36 (estimate), worst 1,499.5 ps
    slice inputs over 150 ps  1,894                     1,109
    worst setup through       ingress -3.3, registers   ingress -21.9, registers +4.8,
    slice inputs (estimate)   +49.4, scan +14.4         scan +2.9, release -0.8

The slices' inputs are now mostly held to the limit, and their setup reads
at the slew they get. The worst path at global route is not at a slice
input: slice 7's ``in_credit`` into the ingress credit counters, whose
placement now has five repeaters instead of four (-86.5 ps against
-27.6 ps). The ECO stage delays these counters' clock (``top_eco_2``).
Neither run meets the bar of -10 ps before detailed route. The change is
kept; the next ``make signoff`` is its first route and sign-off.
