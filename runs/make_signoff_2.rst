.. ===========================================================================
.. make_signoff_2.rst  second make signoff from an empty build
.. ===========================================================================

Second make signoff from an empty build
=======================================

The build folder was empty again, so ``make signoff`` on ``0af42e6`` started
from synthesis in a clean clone of the repository at 12:12 UTC. The run was
stopped at 15:30 UTC, in the top's placement, because it could not reach the
top's ECO stage and sign-off in the time left. No sign-off, view, own check
or flat timing ran, and ``runs/signoff.csv`` was not written.

1 Stage times
-------------

The table gives the wall time of each stage that finished, from the stamps
of the stages.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Finished (UTC)
     - Minutes
   * - slice synthesis
     - 12:15
     - 3
   * - slice floorplan
     - 12:17
     - 3
   * - slice global placement
     - 12:29
     - 11
   * - slice detailed placement and repair
     - 12:49
     - 20
   * - slice clock tree
     - 12:54
     - 6
   * - slice global route
     - 13:11
     - 17
   * - slice detailed route (six threads)
     - 14:59
     - 108
   * - slice final report
     - 15:05
     - 6
   * - slice views before the ECO
     - 15:07
     - 2
   * - top synthesis
     - 15:09
     - 2
   * - top floorplan
     - 15:12
     - 3

2 Results
---------

The slice's final report reads the same as ``slice_route_4``.

.. code-block:: text

    worst slack max 9.04
    tns max 0.00
    [INFO DRT-0199]   Number of violations = 0.
    5_2_route                       6433          19026 5da9c29a39783b0af788

The slice's detailed route took 107 minutes (6,433 s, 544% CPU) against 56
in ``make_signoff_1``. A CI run of 20 to 35 minutes ran beside it on the
same cores. The cause of the rest was not traced.

3 What was not run
------------------

The slice's ECO stage, final views and sign-off, the top's flow from
placement on, its ECO stage and sign-off, the views and the own checks did
not run. The run gives no new figure for the five-hour goal, beyond the
slice's detailed route, which took twice as long as before.
