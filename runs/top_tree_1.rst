.. ===========================================================================
.. top_tree_1.rst  first scripted clock tree of the top
.. ===========================================================================

First scripted clock tree of the top
====================================

``core_clk`` of ``rob_top`` now runs through a tree that
``flow/top/clock_tree.tcl`` builds before the tree builder runs (commit
``a0863b3``). The trunk is an H along the spine: a root where the centre
channel meets the spine below the clock pin, a repeater midway to each half,
the halves over channels 1 and 3, and a node at each slice column. A second
buffer beside each half drives one slice tap for the north and south pins of
each column. Below the column nodes, feeds in the spine and in both strips
drive leaf taps, which halve their registers under sub-taps (three times in
the spine, once in the strips) and end in branch buffers of at most 160
registers within 60 um. Clock gates take the place of leaf taps, the host
port's output registers have a leaf tap of their own, and the builder fills
only the branch nets and the gated nets. ``ring_clk`` gets a root where its
channel meets the spine, repeaters every 100 um and six branches. Every
object is found from the die, the slice instances, their clock pins, the
clock gates and the port registers, which are taken from the timing graph
as the registers with a path to or from the ports of an interface.

This run started from the placed database of ``top_route_2`` (``3_place.odb``)
at four threads, with the tree and the post-tree steps of ``cts_post.tcl``
(the SDC read again with ``::clock_tree_built``, setup then hold repair),
and then ran global route with ``grt_stage.tcl``. The tree stage took 3.4
minutes and global route 19 minutes, against 7.4 and about 50 for the stock
tree. The working folder was ``build/exp/tree``.

.. image:: img/top_tree_1.png
   :width: 640
   :alt: top clock tree over the floorplan, registers coloured by arrival

The picture is written by ``flow/top/clock_report.tcl`` (``CLOCK_SVG``) on the
database after global route at SS and converted to PNG. Lines run from each
of the tree's own buffers to its loads, black dots are those buffers, and
each top register is a dot from blue (earliest, 580 ps) to red (latest,
657 ps, midway between early and late arrival).

1 Cause
-------

The stock tree put the slices and the 13 clock gates on one macro tree and
the free registers on another, and built the gated branches below gates it
had balanced as plain sinks. The registers' arrivals spread from 656 to
903 ps at SS, and the host port's output registers hung on leaves that span
the east strip, up to 84 ps after the mean. Every register far from the
mean moves its port budget, so hold repair padded the inputs with delay
cells at FF that setup then paid for at SS (``host_ready`` into
``u_host_port.out_line_q``). One leaf of the stock ``ring_clk`` tree drove a
long wire (``top_signoff_1``).

2 Fix
-----

The tree's depth is set by structure. The slices reach their registers
270 ps after their pins at SS (``max_clock_tree_path`` of their Liberty), so
their taps branch off at the trunk halves, two stages above the pins, while
the top's registers hang six to eight stages and the builder's tree below
the halves. A gate's tree of up to 600 registers is a level deeper than a
branch under a sub-tap, so a gate in the spine hangs on a column node of its
own and a gate in a strip on the strip feed. Branches are split by count and
span, so that the builder's trees are of similar depth everywhere.

3 Results
---------

The project's clock report (``clock_report.tcl``, one corner a session)
read both trees at each corner, at the tree with placement parasitics and
M5 clock wires, and after global route with a global route of the database.
Arrivals are late arrivals, skew is given both from the late arrivals alone
and as the report counts it (earliest early against latest late, with the
SDC's 5% derates), and the port offsets are midpoint arrivals against the
mean of the top's registers. Stock figures are from the databases of
``top_route_2``, read again with this report. The table gives the figures at
the tree.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - At the tree (placement)
     - SS stock / tree
     - TT stock / tree
     - FF stock / tree
   * - top registers (ps)
     - 752-903 / 634-699
     - 590-724 / 508-568
     - 499-626 / 437-494
   * - slice registers (ps)
     - 777-802 / 707-710
     - 619-644 / 575-577
     - 527-563 / 500-503
   * - mean of top registers (ps)
     - 759.5 / 624.8
     - 594.2 / 503.6
     - 502.7 / 435.2
   * - skew, late arrivals (ps)
     - 151.1 / 75.8
     - 133.8 / 69.0
     - 126.8 / 65.5
   * - skew with derates (ps)
     - 246.6 / 151.7
     - 208.5 / 130.6
     - 189.6 / 118.9
   * - host port registers from mean (ps)
     - -27 to +84 / -28 to +26
     - -26 to +81 / -26 to +24
     - -26 to +81 / -24 to +22
   * - ingress registers from mean (ps)
     - -56 to +30 / -20 to +27
     - -42 to +29 / -17 to +23
     - -35 to +29 / -16 to +20
   * - reset register from mean (ps)
     - -2.3 / -2.9
     - -2.7 / -5.5
     - -3.1 / -6.6
   * - port registers outside 45.45 ps
     - 457 / 0
     - 328 / 0
     - 328 / 0
   * - worst core_clk register pin slew (ps)
     - 73.3 / 55.2
     - 69.8 / 50.4
     - 69.0 / 48.9
   * - worst ring_clk register pin slew (ps)
     - 140.6 / 26.7
     - 139.2 / 22.6
     - 140.4 / 20.9

The next table gives the same figures after global route.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - After global route
     - SS stock / tree
     - TT stock / tree
     - FF stock / tree
   * - top registers (ps)
     - 797-951 / 617-709
     - 620-758 / 490-576
     - 522-657 / 418-501
   * - slice registers (ps)
     - 784-842 / 674-687
     - 632-688 / 541-553
     - 548-603 / 466-478
   * - mean of top registers (ps)
     - 800.8 / 618.5
     - 631.0 / 495.2
     - 537.2 / 425.7
   * - skew, late arrivals (ps)
     - 166.5 / 91.3
     - 137.5 / 85.6
     - 134.8 / 83.1
   * - skew with derates (ps)
     - 247.6 / 165.1
     - 210.9 / 144.5
     - 196.8 / 133.6
   * - host port registers from mean (ps)
     - -48 to +76 / -34 to +28
     - -45 to +74 / -32 to +26
     - -44 to +74 / -30 to +25
   * - ingress registers from mean (ps)
     - -45 to +37 / -22 to +26
     - -32 to +36 / -19 to +22
     - -27 to +37 / -17 to +20
   * - reset register from mean (ps)
     - -14.7 / -9.3
     - -13.8 / -11.7
     - -13.2 / -12.6
   * - port registers outside 45.45 ps
     - 329 / 0
     - 265 / 0
     - 248 / 0
   * - worst core_clk register pin slew (ps)
     - 111.4 / 70.0
     - 108.6 / 66.2 (4 pins over 60)
     - 108.4 / 65.3
   * - worst ring_clk register pin slew (ps)
     - 165.3 / 43.6
     - 164.3 / 40.1
     - 166.1 / 38.9

The flow's own figures come from its two-corner sessions (the tree stage's
and global route's logs). Hold buffers are the instances named ``hold`` in
each database, as the report counts them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow
     - stock (``top_route_2``)
     - tree (``top_tree_1``)
   * - tree, before repair: setup WNS, hold WNS
     - -216.3 ps, -95.5 ps
     - -103.3 ps, -107.0 ps
   * - tree, after repair: setup WNS / TNS
     - -216.3 ps / -45,564 ps
     - -97.2 ps / -1,429 ps
   * - tree, after repair: hold WNS
     - +1.3 ps
     - +9.7 ps
   * - hold buffers at the tree
     - 8,654
     - 2,813
   * - global route, first pass: setup WNS / TNS, hold
     - -233.3 ps / -98,249 ps, -29.6 ps
     - -127.6 ps / -8,251 ps, -17.4 ps
   * - global route, after repair: setup WNS / TNS, hold
     - -214.4 ps / -13,631 ps, +0.2 ps
     - -46.8 ps / -460 ps, +4.7 ps
   * - hold buffers after global route
     - 10,173
     - 3,623
   * - global route overflow
     - 0
     - 0

One-corner sessions after global route at SS read the paths that the
stock tree failed as follows.

.. code-block:: text

    endpoint                          stock     tree
    host_ready into out_line_q       -165.7    -39.0
    u_slice0/rel_grant               -101.2    +15.1
    u_slice1/rel_grant                -63.1    +20.3
    u_slice2/rel_grant                -58.3    +15.1
    u_slice3/rel_grant                -87.6     +0.6
    u_slice4/rel_grant               -209.6    -69.3
    u_slice5/rel_grant               -115.0     -8.1
    u_slice6/rel_grant               -167.8    +10.1
    u_slice7/rel_grant                -73.2    +15.5

The east grants (slices 2, 3 and 6) now meet their budget, and the worst
setup paths at SS are the ingress arbiter's credit registers from the
``in_credit`` of slice 7 (-96.5 ps, 688 um across the spine) and the west
grant into slice 4 (-69.3 ps), which ``top_route_2``, section 3, traced to
the pick's own delay.

4 Insertion and skew
--------------------

The aim of about 550 ps of insertion was not reached. The clock pin stands
on the south edge 189 um below the spine, over a channel without rows, and
the SDC's ``BUFx4`` drives that wire into the root, whose input is reached at
139 ps with 322 ps of slew and whose output at 210 ps (SS, placement). Three
trunk levels of 93 to 123 um reach the halves at 358 to 360 ps and the slice
pins at 436 to 440 ps, so the top's registers are balanced against the
slices at about 700 ps. An insertion of 550 ps would need the slice pins at
about 280 ps, 80 ps ahead of the halves.

The late-arrival skew is 66 to 76 ps at the tree and 83 to 91 ps after global
route, against the aim of 60 ps. The early end is the spine's small branches
(634 ps at SS), the late end the ingress gates' trees of 576 registers and
the east strip (699 ps). Global route makes the wires faster than the M5
estimate the tree was balanced on, and faster by different amounts in the
spine and the strips. The derates add about 10% of the insertion, 65 to
75 ps, to the skew as the report counts it. Every port register stays within
35 ps of the mean at every corner.

5 Not checked
-------------

- Four register clock pins on one of the builder's leaves in the spine
  (``clk_branch_3b_0_0_0_0``) reach 66 ps of slew at TT after global route,
  against the limit of 60 ps. A smaller cluster diameter for the builder
  (30 um) made it 34 pins and was not kept.
- Hold buffers are still 2,813 at the tree. The worst hold misses before
  repair are the ingress inputs, whose minimum input delay of 0 counts from
  the mean and meets registers clocked within ±27 ps of it with 5% derates
  on both sides. The split by endpoint was not counted.
- One-corner sessions read setup TNS at SS of -11.8 ns (tree) and -12.3 ns
  (stock) after global route, mostly the ingress inputs into the skid
  registers, where the flow's two-corner session reads -460 ps. The cause
  was not traced.
- Detailed route, sign-off and the netlist with the release arbiter's
  eligibility register were not run. The tree was balanced on placement
  parasitics only.
