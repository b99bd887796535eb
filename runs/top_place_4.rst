.. ===========================================================================
.. top_place_4.rst  first top run on the slice abstract, stopped early
.. ===========================================================================

First top run on the slice abstract
===================================

This run took the top from synthesis on the early slice abstract (LEF and
Liberty at SS, TT and FF of the placed slice, with ideal clocks, from the
slice run ``slice_place_2``). It was stopped in global placement, and no
placed figure came out of it.

1 Outline
---------

The abstract's outline is 177.174 x 197.640 um, against the estimate of
175 x 171 um, so the top outline follows at 796.608 x 455.490 um. The
table compares the two.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Estimate
     - Abstract
   * - slice
     - 175.000 x 171.000 um
     - 177.174 x 197.640 um
   * - die
     - 789.696 x 402.120 um
     - 796.608 x 455.490 um
   * - aspect ratio
     - 1.96
     - 1.75
   * - channel
     - 9.896 um
     - 9.450 um
   * - spine
     - 60.120 um
     - 60.210 um

The floorplan check fails on the aspect ratio, which must be about 2:1
(1.8 to 2.2):

.. code-block:: text

    die 796.608 x 455.490 um, aspect 1.75, spine 60.210 um, 1718 pins, 9553 components
    FAIL aspect ratio 1.75 is not about 2:1
    check_top_floorplan: FAIL

The slice's height sets the top's height, so only a lower and wider slice
outline brings the top back to about 2:1.

2 Global placement
------------------

With the abstract, the placer's routability mode found more than half of
all tiles overflowed, because the slices leave no track below M7 over most
of the die, and it kept inflating cells and reverting:

.. code-block:: text

    [INFO GPL-0040] Routability iteration: 16
    [INFO GPL-0041] Total routing overflow: 2439.0763
    [INFO GPL-0042] Number of overflowed tiles: 585655 (52.47%)
    [INFO GPL-0049] Routing congestion (1.0825) higher than minimum (1.0732). Consecutive non-improvement count: 1.

After 1,910 iterations the overflow still stood at 0.31. The run was
stopped, and the top now places with ``GPL_ROUTABILITY_DRIVEN = 0``. The
spine's congestion is judged at global route instead.

3 Detailed placement
--------------------

The rerun without the routability mode placed globally in about six
minutes, and then detailed placement failed:

.. code-block:: text

    [INFO DPL-0034] Detailed placement failed on the following 6 instances:
    [INFO DPL-0035]  wire48053
    ...
    [ERROR DPL-0036] Detailed placement failed.

Repair had buffered five ``ring_in_frame`` port nets at their pins, on the
north edge over the slices (y = 455 um), where no row exists. The nearest
rows are in the spine, about 200 um south, beyond the legalizer's default
reach. A rerun with ``-max_displacement {100 300}`` was still legalizing
after 13 minutes and was stopped. A hook before detailed placement
(``into_spine.tcl``) now moves every cell over a slice row straight to the
spine edge of that row. On the same database it moved 1,188 cells, and the
legalizer then finished in 15 s with a largest move of 7.7 um and no
violation.

Before detailed placement, with the abstract's timing, the stages of the
data flow read as below (flow view, ``scan_en`` free, ps):

.. code-block:: text

    ingress ports to skid buffers               -284.6  scan_en -> u_ring_node.tag_q[4]/SE
    stage 1 to west slices                       199.0
    stage 1 to stage 2                           243.3
    stage 2 to east slices                       142.7
    release arbiter                              -65.1  scan_en -> u_release_arbiter.grant_centre_q[7]/SE
    grants to slices                             -62.4  u_release_arbiter.rel_grant[4] -> u_slice4/rel_grant
    edge 4-5 centre merge to east merge          369.5
    edge 5-6 east merge to host port             395.3

The abstract gives ``rel_grant`` a setup time of 580 ps at SS, so the grant
register of a slice must sit beside it. With ``scan_en`` free, every scan
enable is timed at the core clock from an input delay of 182 ps across the
whole die (TNS -740 ns before repair).

4 Not checked
-------------

The run stopped before detailed placement finished, so it has no placed
timing, area, clock tree or route. The hook was tried on this run's
database alone, and its first full placement is ``top_place_5``.
