.. ===========================================================================
.. slice_eco_1.rst  first ECO on the routed slice
.. ===========================================================================

First slice ECO
===============

The sign-off run ``slice_signoff_2`` left the slice 0.56 ps short of setup
on three endpoints (``u_fifo.header_index`` to ``u_context.seen``) and 63
pins over the 0.32 ns slew limit, on the 153 loads of one net. The ECO
stage ``make slice-eco`` (``flow/slice/eco.tcl``, commit ``422a551``)
repairs the routed database of that run at four threads, in a flow
variant of its own, and writes its final database, netlist, SPEF and GDS.

1 Changes
---------

The stage changed four cells, as the table lists. Legalization moved only
the new and swapped cells, and 818 nets were routed again: the 8 that
changed and the 810 whose guides pass within 1.5 um of a changed cell.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Cell
     - Change
     - Net
   * - ``load_slew15183``
     - new BUFx16f
     - splits net9773 (153 loads into 38 and 116)
   * - ``load_slew15184``
     - new BUFx16f
     - splits net9787 (135 loads), within the 10% slew margin
   * - ``wire15185``
     - new BUFx2
     - scan output of a lockup latch
   * - ``place9702``
     - BUFx3 from LVT to SLVT
     - setup path into ``u_context.seen``

2 Results
---------

``signoff run`` with a copy of the slice's configuration whose files name
the ECO variant, ``--only timing,electrical,drc,lvs``, gave the figures of
the table (functional mode unless named).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``slice_signoff_2``
     - ECO
   * - setup at SS / TT / FF
     - -0.56 / +144.4 / +188.2 ps
     - +4.04 / +144.9 / +188.4 ps
   * - hold at SS / TT / FF
     - +28.9 / +14.3 / +4.42 ps
     - +28.9 / +14.3 / +4.15 ps
   * - setup in shift mode at SS
     - +4.174 ns
     - +4.175 ns
   * - slew misses at SS / TT / FF
     - 63 / 49 / 62 pins
     - 0 / 0 / 0 (worst 0.275 ns at FF)
   * - router markers, DRC deck, LVS
     - 0, 0, pass
     - 0, 0, pass

The stage took 49 minutes, 46 of them in detailed route, and the final
report and GDS 3 minutes more.

3 Not checked
-------------

The other sign-off checks were not run on the ECO variant. The slice's
views and its sign-off configuration still come from the base variant, so
the two open rows of the slice stay until both are taken from the ECO and
the top is built on its views. The DRC deck judged 69 of 342 windows, and
whether one of them covers the changed area (x 125 to 140 um, y 97 to
107 um) was not confirmed. The stage's retry after a pin without access
(DRT-1231) has not been exercised, and no single ``make slice-eco`` has yet
run from start to end. The last two flow steps of the run that wrote the
database were run outside the target.
