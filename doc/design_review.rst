.. ===========================================================================
.. design_review.rst  review findings, fixes and covering runs
.. ===========================================================================

==================================
Stayton-ROB receive reorder buffer
==================================

-------------
Design review
-------------

Before design work the plan was reviewed against the Stayton-ROB
requirements by working concrete cases through it, in three classes:
ordinary operation, limits and mode changes, and budgets. Each finding below
was shown with its failing case and fixed in the plan, and no requirement was
eased. A serious finding loses or corrupts data, deadlocks, or misses a
target. A minor finding has a bounded effect or a plain fix.

The runs named are the testbench runs, the Murphi models ``messages`` and
``pipeline``, and the flow's placement and global-route runs. Their results
are in the run records.

1 Review of the plan
====================

The table lists the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Head 10, lines 10 and 12 ready, 11 missing. A plain count of two lets
       the arbiter grant twice, the head passes 11, and the repair of 11 is
       later dropped as a duplicate.
     - serious
     - The request counts only the unbroken run of ready lines from each
       head. A grant that finds no line sends valid low and moves no head.
     - ``pipeline`` model with a gap at head + 1, ``reorder_repair``, RTL
       assertion that no head passes a line that is not ready
   * - R2
     - Four credits against a credit loop of at least five cycles. An east
       slice takes at most four lines in five, and runs of five lines on
       slices 2, 3, 6 and 7 reach 833 lines per 1,000 cycles.
     - serious
     - Eight FIFO entries and credits, from the loop plus two pops delayed
       by reads. The traffic model of the workload is specified.
     - ``workload`` (``in_lines_per_kcycle`` at least 1,000)
   * - R3
     - The host address 64 x ((seq − start) mod 2^24) returns to the base
       after 1 GiB of one context and overwrites its first line.
     - minor
     - The address uses a 32-bit release count per context.
     - ``wrap``
   * - R4
     - A ring write meets a core reset of 15 core cycles. The ring side
       answers with an error from its copy of the reset state, while the
       core side, already out of reset, still performs the write.
     - serious
     - The core side decides the outcome. The ring side takes the status
       only from the acknowledge and waits for it to fall before the next
       request.
     - ``core_reset`` with ring writes at reset widths of one to four ring
       periods, each read back
   * - R5
     - A line of context 3 is in the write stage when the context is
       disabled. Its write sets the ready bit after the clear, and a new
       binding whose start maps to the same slot releases the old line to
       the new base.
     - serious
     - Enable clears the seen and ready bits, the candidate and the release
       count, and loads the head. A write-stage line of the context is
       discarded. Only enabled contexts offer lines.
     - ``contexts``, disabling with segments in flight and rebinding on the
       same slot
   * - R6
     - Beat 0, beat 0, beat 1 of one line joins the two beats 0. Beat 0 of
       H1 followed by both beats of H2 loses H2.
     - serious
     - A beat 0 always starts a new line and drops a held one. A line forms
       only from a held beat 0 and a beat 1 with the same header.
     - ``repair_malformed``
   * - R7
     - Window 32, head 0xFFFFF0. Head plus window wraps to 0x000010, so
       segment 0xFFFFF5 and the head itself test as out of window and the
       context stops.
     - serious
     - One modular difference d = (seq − head) mod 2^24 decides: d < W tests
       the seen bit, d >= 2^23 is late, and the rest is out of window.
     - ``wrap``, ``dup_window``
   * - R8
     - A slice reports one ready line, and a disable drops it in the cycle
       in which the arbiter grants it.
     - minor
     - The empty grant of R1. The arbiter clamps the count minus the grants
       in flight at zero.
     - ``contexts`` with a disable timed against a grant, the assertion of
       R1
   * - R9
     - Request to grant in one cycle needs at least 527 um of wire and eight
       gate levels, −241 ps at RVT and −10 ps at LVT on M4 at SS.
     - serious
     - Requests are registered at the centre before the arbiter. The loop
       grows to about six cycles, and each context's run is examined four
       lines deep.
     - top placement, setup slack of the arbiter at SS, ``one_slice``
   * - R10
     - The 132 ring pins at two M5 tracks each need 12.7 um, and the 10 um
       centre channel holds 104 positions before straps.
     - minor
     - The ring pins spread over about 60 um of the north edge and reach
       the spine on M7.
     - floorplan check of pin sides, top global route
   * - R11
     - The top's flops (9,977) and their minimum selecting logic come to
       about 16,900 cells before arbiters, ring node and repeaters, above
       the 15,000 of the requirements.
     - minor
     - The first synthesis counts the top, and the specification restates
       its planned size without cutting a function. The ceiling of 30,000
       cells stands.
     - first top synthesis, sign-off size check at the top
   * - R12
     - Scan ports at 50% of the core period in ``func``. The chain of a far
       north-row slice needs at least 508 um to the south edge, −18 ps at
       LVT on M6.
     - minor
     - Scan ports carry 20% of their clock's period in ``func``, with
       ``scan_en`` held at 0. ``shift`` keeps 50% of 10 ns.
     - sign-off constraint and slack checks at the top in ``func``

2 Review of the revised plan
============================

A later review of the plan worked its cases in the same way. The table
lists its findings, each of which was fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Software disables a context and reuses its host buffer while lines
       granted before the disable are still in the merge chain or host FIFO.
       They are written into the reused buffer.
     - serious
     - The ``DRAIN`` status marks every line in flight when a disable
       completes and reads 1 until the last of them has left. Software reads
       0 before it reuses the buffer.
     - ``contexts``, drain status
   * - S2
     - A grant finds no line after a disable. It takes a host credit, and no
       line reaches the host port to return it. After nine such grants the
       arbiter never picks again.
     - serious
     - Every pick carries a slot marker beside the merge chain. A marker
       that reaches the host output stage without a valid line returns the
       credit.
     - ``contexts``, release rate after at least five disables
   * - S3
     - The ring has no flow control and no rule for frames that collide. A
       request arriving while an access crosses, or a response ready while
       frames pass, is lost or overwrites a frame.
     - serious
     - Passing frames are always forwarded. A request that finds the node
       busy is answered BUSY in its own slot. A response waits for an empty
       slot.
     - ``registers``, ring busy, collision and forwarding
   * - S4
     - A ring access is raised just before a long core reset. The core-side
       endpoint is held in reset, so the access and the node wait for the
       whole reset and every other access to the node is answered BUSY.
     - minor
     - The core-side endpoint is kept out of core reset. While the reset is
       in progress it answers every access with ERROR at once, and an
       access waiting on a slice when the reset begins is answered ERROR.
     - ``core_reset``, long reset with a ring access answered ERROR at once

3 Review of the specification and RTL
=====================================

The findings of the review of this specification and the RTL follow, in the
form of the tables above.
