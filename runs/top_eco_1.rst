.. top_eco_1.rst  ECO stage of the top flow, first run

ECO stage of the top flow
=========================

The routed top (``rob_top``) now has an ECO stage of its own, ``make
top-eco``, the stage after the final stage in the key chain of
``mk/flow_top.mk``. It repairs slew, capacitance, setup and hold on the
final database with the final report's extraction, routes the changed nets
incrementally, and then runs the flow's last steps (fill and final SDC,
final report, GDS with the slice merged) in the ``eco`` variant of the
top's build (``build/flow_top/results/asap7/rob_top/eco``). Sign-off's
``[files]``, ``make signoff-top``, the top views and the own checks read
that folder. The stage runs at the flow's 4 threads, and at 8
(``TOP_ECO_CORES``) for its detailed route alone.

Run ``top_eco_1`` tried the stage on a copy of the ``top_route_2`` database
(sign-off run ``top_signoff_1``) in ``build/exp/top_eco``, by ``make
top-eco`` with ``TOP_DIR`` pointed at that folder, ``TOP_VIEWS`` at a link
to ``build/views`` and the final stage taken as built (``make -o``). Other
layout runs shared the machine. That database's clock tree is to be
replaced, so its timing was not tuned for, and the run was to show that the
stage works.

1 Stage
-------

The stage follows the slice's ECO (run ``slice_eco_2``). The SDC is read
again with the built tree, as after the tree, and the SPEF is read once for
each corner. ``repair_design`` takes Liberty's 320 ps slew limit with a 10%
margin, setup repair a 5 ps margin, and hold repair a 5 ps margin with the
HB delay cells freed for it alone. Unchanged cells are locked around
legalization, and new cells are padded by 2 sites. Only the changed nets
lose their wires, and global and detailed route run incrementally on them.
A pin without an access point (DRT-1231) or a marker left after 10
iterations sends its net to a further pass, three passes at most.

Two points are new against the slice. The grid of ``grt_pre.tcl`` (layers
and capacity adjustments) is applied before the incremental global route.
A cell swapped for a master whose outline and routing and cut shapes are
the same is locked and keeps its wires. The Vt flavours of a cell differ in
their implant obstructions only, so a Vt swap is such a case. In this run that kept 197 cells of the 646
resized, and 489 nets, out of the detailed route (2,240 nets to route in a
first try without it, 1,751 with it).

2 Repair
--------

The ECO's own session (both corners, ``scan_en`` free as in the flow) read
the database as follows before and after the repair. New nets are timed as
wire load there (EST-0027), so the second row is an estimate.

.. code-block:: text

    ECO before: 172 slew and 0 capacitance violations, 655 setup and 7 hold endpoints
    worst slack max -225.8   worst slack min -11.0   tns max -20814.7
    ECO: 493 cells added, 646 resized (197 in place), 1751 nets to route
    ECO after repair: 62 slew and 0 capacitance violations, 18 setup and 0 hold endpoints
    worst slack max -209.8   worst slack min 5.0     tns max -748.1

The table lists what each repair step changed.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Step
     - Changes
     - Time
   * - ``repair_design``
     - 219 buffers in 204 nets, 22 cells resized (221 slew violations found)
     - 74 s
   * - setup repair
     - 689 cells resized (614 Vt swaps), 18 buffers, 34 pin swaps
     - 117 s
   * - hold repair
     - 256 HB4xp67 delay cells
     - 124 s
   * - legalization
     - 942 cells moved, 2.3 um on average, 155.1 um at most
     - under 10 s

Most of the change came from setup repair. It resized 393 of the tree
stage's HB4xp67 hold cells (385 into BUFx4 SLVT) on the ``host_ready`` and
grant paths, and hold repair then put 256 new HB4xp67 back. Setup TNS fell
from -20.8 ns to -0.75 ns in the session's estimate, while the worst path,
``u_slice4/rel_grant``, stayed at -209.8 ps. The stage does not yet keep
the hold cells within their own family during setup repair, and that is
the first thing to try when the ECO must stay small.

3 Routing
---------

The first router pass stopped 20.6 minutes in, 70% through iteration 0,
on a kept net, as the kit's closing notes warn.

.. code-block:: text

    [ERROR DRT-1231] Pin u_host_port.gen_entry\[0\].line_q\[531\]$_DFF_P_/SE does not have access point
    ECO time detailed route 1      1374 s
    ECO: net net31826 is routed again (pin without access point)

The second pass, with ``net31826`` routed in full, repeated pin access
(3.7 minutes) and ended iteration 0 after 23.7 minutes with 27,715
markers, 13,300 of them shorts spread over M2 to M7. That is more than the
25,035 of the full route's iteration 0 in ``top_route_2``, whose iteration 1
took 34 minutes at 14 threads.

4 Results
---------

The table compares the database before the stage with its result, each
read in a session of one corner in sign-off's functional mode (``scan_en``
held low, the routed tree's port budgets, the final report's SPEF). The
figures before equal those of ``top_signoff_1``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``top_route_2``
     - ``top_eco_1``
   * - setup at SS (worst, TNS, endpoints)
     - -216.7 ps, -16,933 ps, 476
     - not reached
   * - hold at SS
     - +19.2 ps
     - not reached
   * - setup at FF
     - +130.8 ps
     - not reached
   * - hold at FF (worst, endpoints)
     - -11.0 ps, 7
     - not reached
   * - slew pins over 320 ps at SS / FF
     - 163 / 32 (worst 566.0 ps at ``place28786/A``)
     - not reached
   * - capacitance pins over the limit
     - 0
     - not reached
   * - router markers
     - 0
     - not reached

The stage's time up to the end of the second pass's iteration 0 was 52
minutes: 6 minutes of repair, legalization and global route, 20.6 minutes
in the failed first pass, and 27.4 in the second pass's pin access and
iteration 0.

5 Not checked
-------------

The run had not ended when this record was written, so the final report,
the GDS, the figures after the stage, sign-off, the views and the own
checks were not run on its results. The third router pass was not reached.
The stage's reading of the slice Liberty through a link of ``build/views``
gives its key a different views path from the production build's, which
does not change what the flow reads. The lists of runs (``runs/README.rst``,
``runs/top_runs.rst``) do not name this run yet.
