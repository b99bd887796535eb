.. ===========================================================================
.. make_signoff_3.rst  third make signoff from an empty build
.. ===========================================================================

Third make signoff from an empty build
======================================

``make signoff`` on ``874d439`` started from an empty build in a clean
clone of the repository at 16:37 UTC. The slice went through its flow, ECO
stage, views and sign-off to ``SIGNOFF PASS rob_slice``. The top went
through its flow to the end of its detailed route, which reached no
violation. The run was stopped at 22:14 UTC, because the top's final
report, ECO stage, sign-off, the views and the own checks could not finish
in the time left. The stop came while the router was writing its results,
about a minute after its last iteration, so the routed top was not saved,
and its log survives only in the lines quoted below. Later commits
change only documents and run records, so the flow is that of the release
candidate.

During the first two hours, runs of the top on the placed slice's abstract
(``top_place_8``) used eight to twelve of the fifteen cores beside the
slice's flow at six threads, so the slice's detailed route shared the
machine for most of its time.

1 Stage times
-------------

The table gives the time at which each stage finished, from the stamps of
the stages, and its wall time.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Finished (UTC)
     - Minutes
   * - slice synthesis
     - 16:38
     - 1
   * - slice floorplan
     - 16:40
     - 2
   * - slice global placement
     - 16:50
     - 10
   * - slice detailed placement and repair
     - 17:10
     - 20
   * - slice clock tree
     - 17:15
     - 5
   * - slice global route
     - 17:31
     - 16
   * - slice detailed route (six threads)
     - 18:56
     - 85
   * - slice final report
     - 19:03
     - 7
   * - slice views before the ECO
     - 19:06
     - 3
   * - top synthesis
     - 19:08
     - 2
   * - top floorplan
     - 19:11
     - 3
   * - slice ECO stage (beside the top's placement)
     - 19:31
     - 25
   * - top placement
     - 19:34
     - 23
   * - slice final views
     - 19:37
     - 6
   * - top clock tree
     - 19:44
     - 10
   * - top global route
     - 20:13
     - 29
   * - slice sign-off, ``signoff run signoff/rob_slice.toml --record -j 4``
       (beside the top's detailed route)
     - 21:20
     - 67
   * - top detailed route (fourteen threads), results not written
     - 22:13
     - 116

The top's detailed route ran beside the slice's sign-off, whose DRC and
mutant runs kept four cores busy, so the machine carried 18 threads on 15
cores. Its first iteration took 40 minutes and the whole route 116, with 19 h
26 min of CPU time, against 58 minutes for ``top_route_5``'s detailed
route, which ran beside a sign-off at four jobs as well. The second
iteration, alone on the machine from 21:20, also took about 40 minutes, so
the sharing does not explain all of it. The cause was not traced.

2 Results
---------

Every stage that finished read the same as the run that last made it: the
slice's final report as ``slice_route_4``, its ECO stage as
``slice_eco_4``, and the top's tree and global route as ``top_route_4``, whose detailed
route also reached no violation in six iterations.

.. code-block:: text

    slice final report   worst slack max 9.04    tns max 0.00
    slice ECO stage      ECO: 5 cells added, 3 resized, 18 nets to route
                         worst slack max 9.28    tns max 0.00
    top clock tree       worst slack max -52.6   worst slack min 5.5   tns max -2213.3
    top global route     worst slack max -27.6   worst slack min 3.5   tns max -620.1
    top detailed route   [INFO DRT-0199]   Number of violations = 25631.   (iteration 0)
                         3454, 2522, 103, 1 and 0 in iterations 1 to 5
                         cpu time = 19:25:38, elapsed time = 01:55:36, peak = 21989.57 (MB)

The slice's sign-off passed every check, with the same slack as
``slice_signoff_3``. It wrote 22 figures to ``runs/signoff.csv``, which
were equal to those recorded there, so the file did not change.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 780 s
          setup/func/SS 0.009279 ns, u_fifo.header_index[0] to u_context.seen[187]
          hold/func/FF  0.007209 ns, u_fifo.g_entry[7].data[234] to u_fifo.g_entry[7].data[236]/SI
    PASS  drc          3 of 3 items passed, 3696 s
    PASS  mutants      2 of 2 items passed, 3856 s
    SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 What was not run
------------------

The top's final report, ECO stage and sign-off, the hand-off views and the
own checks did not run, so the top has no new verdict and ``top_signoff_3`` stays its
latest. Summed with the top's final report (about 8 minutes), its ECO stage (67 minutes in ``top_eco_3``), its
sign-off (48 minutes at fourteen jobs) and the views and own checks (about
20 minutes), the run would have taken about eight hours, 5 h 36 min of it to the end of the top's
detailed route, against the goal of five. The two detailed routes lost most of it: the slice's shared
the cores with other runs, and the top's with the slice's sign-off.
