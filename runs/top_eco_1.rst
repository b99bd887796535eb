.. ===========================================================================
.. top_eco_1.rst  ECO stage of the top flow, first run
.. ===========================================================================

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
iterations sends its net to a further pass, three passes at most. The log
gives the worst three endpoints of each path group before and after the
repair.

Two points are new against the slice. The grid of ``grt_pre.tcl`` (layers
and capacity adjustments) is applied before the incremental global route.
A cell swapped for a master whose outline and routing and cut shapes are
the same is locked and keeps its wires. The Vt flavours of a cell differ in
their implant obstructions only, so a Vt swap is such a case. In this run
that kept 197 of the 646 resized cells in place, and 489 nets out of the
detailed route. A first try of the run without it, stopped in its router,
had 2,240 nets to route against 1,751.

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

The table lists what each step changed and how long it took.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Step
     - Changes
     - Time
   * - ``repair_design``
     - 219 buffers in 204 nets, 22 cells resized (221 slew violations found)
     - 74 s
   * - setup repair
     - 689 cells resized (614 Vt swaps), 18 buffers, 34 pin swaps
     - 43 s
   * - hold repair
     - 256 HB4xp67 delay cells
     - 7 s
   * - legalization, changed nets, global route
     - 942 cells moved, 2.3 um on average and 155.1 um at most
     - 15 s

Most of the change came from setup repair. It resized 393 of the tree
stage's HB4xp67 hold cells (385 into BUFx4 SLVT) on failing setup paths,
such as the one from ``host_ready``, and hold repair then put 256 new
HB4xp67 back. Setup TNS fell
from -20.8 ns to -0.75 ns in the session's estimate, while the worst path,
``u_slice4/rel_grant``, stayed at -209.8 ps. Setup repair is free to turn
a hold cell into a buffer, and keeping it within the HB family would make
the ECO smaller. The stage does not do that yet.

3 Routing
---------

The first router pass stopped 20.6 minutes in, 70% through iteration 0,
on a pin without access point of a kept net.

.. code-block:: text

    [ERROR DRT-1231] Pin u_host_port.gen_entry\[0\].line_q\[531\]$_DFF_P_/SE does not have access point
    ECO time detailed route 1      1374 s
    ECO: net net31826 is routed again (pin without access point)

The second pass, with ``net31826`` routed in full, repeated pin access
(3.7 minutes) and ended iteration 0 after 23.7 minutes with 27,715
markers, 13,300 of them shorts spread over M2 to M7. That is more than the
25,035 of the full route's iteration 0 in ``top_route_2``. Iteration 1 had
brought them down to 13,470 at 90% of its tiles, 21.3 minutes in, when the
kernel's out-of-memory killer stopped the router, 74 minutes after the
stage began.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 27715.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 90% with 13470 violations.
    Out of memory: Killed process 14854 (openroad.bin) total-vm:22603412kB, anon-rss:22077956kB

The router held 20 to 22 GB from the second pass on (peak 21.6 GB by its
own count), against 22.1 GB in the full route of ``top_route_2``. Two other
layout runs held about 25 GB of the machine's 47 GB at the time. The stage
therefore needs as much memory as the flow's detailed route, and must not
be started beside another router of that size.

4 Results
---------

The database before the stage was read in a session of one corner each, in
sign-off's functional mode (``scan_en`` held low, the routed tree's port
budgets, the final report's SPEF), and gave the figures of
``top_signoff_1``. The run did not reach a routed result, so the table sets
beside them the ECO's own session before and after the repair, which
reads both corners at once, leaves ``scan_en`` free and times new nets as
wire load.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``top_route_2``, one corner
     - ECO session, before
     - ECO session, after repair
   * - worst setup
     - -216.7 ps (SS), +130.8 ps (FF)
     - -225.8 ps
     - -209.8 ps
   * - setup TNS
     - -16,933 ps (SS)
     - -20,815 ps
     - -748 ps
   * - setup endpoints
     - 476 (SS)
     - 655
     - 18
   * - worst hold
     - +19.2 ps (SS), -11.0 ps (FF)
     - -11.0 ps
     - +5.0 ps
   * - hold endpoints
     - 7 (FF)
     - 7
     - 0
   * - slew pins over 320 ps
     - 163 (SS), 32 (FF), worst 566.0 ps at ``place28786/A``
     - 172
     - 62, worst 367.8 ps at ``_40458_/B``
   * - capacitance pins over the limit
     - 0
     - 0
     - 0
   * - router markers
     - 0
     - none
     - not reached

The stage's timer counts from the end of loading, and each line gives the
time up to the end of its step.

.. code-block:: text

    ECO time repair design           74 s
    ECO time repair setup           117 s
    ECO time repair hold            124 s
    ECO time global route           139 s
    ECO time detailed route 1      1374 s

The stage's last steps ran apart, on the unrepaired copy written as
``6_1_fill.odb`` of a variant ``eco_tail`` with the same settings. The
final SDC, the final report (12.9 minutes, 5.7 GB) and the GDS with the
slice's GDS merged (173,571,282 bytes, as the base variant's) came out as
the stage expects them.

5 Not checked
-------------

The router was stopped in the second pass, so no routed result, final
report, GDS or figure after the stage exists, and sign-off, the views and
the own checks were not run on the stage's results. The third router pass
was not reached, and the stage's last steps ran only on the unrepaired
copy. Whether the second pass would have converged within its 10
iterations is open. The repair's size on this database (1,751 nets) comes
mostly from the hold cells that setup repair resized, and may differ on the
next tree. The stage's key in this run hashed the views
path of the link to ``build/views``, not the production build's.
