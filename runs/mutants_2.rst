.. ===========================================================================
.. mutants_2.rst  mutant survivors answered by tests or arguments
.. ===========================================================================

Mutant survivors, second pass
=============================

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic, and runs the twelve testbench runs on each. The top's check
of ``top_signoff_1`` left five survivors (26 of 30, 19 of 20 control) and
the slice's check on ``e3083a4`` left four (27 of 30, 19 of 20). Each was
applied as an edit to a copy of the RTL under ``build/exp/mutants`` and run
through the twelve runs, built with ``--no-assert`` as the check reads the
RTL without assertions. All nine passed every run before the change.

1 Survivors
-----------

The table lists the survivors with their form in the mutant reports and
the outcome of this pass. Numbers are those of the reports named above.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Form
     - Outcome
   * - top 1
     - ``u_ring_endpoint.issue`` inverted as the load condition of
       ``reg_wdata_q``, so the slice write data is reloaded in every cycle
       except the one that starts the access
     - equivalent (section 3.1)
   * - top 3
     - ``change[2]`` stuck at 0 in ``discard`` of ``u_slice5.u_write``
     - equivalent (section 3.2)
   * - top 15
     - bit 0 of ``CREDITS`` inverted in the reset of ``credit_q``, nine
       ingress credits for every slice
     - equivalent (section 3.3)
   * - top 30
     - bit 3 of ``head_row + 1`` inverted in ``run`` of
       ``u_slice7.u_release`` (context 1, second line from the head)
     - caught by ``latency``
   * - top 103
     - ``orphan_q`` never set
     - unreachable at the specified clocks (section 3.4)
   * - slice 2
     - ``line_valid`` stuck at 1 in ``seg_take``, so the test stage stalls
       in every grant cycle
     - caught by ``dup_window``
   * - slice 21
     - ``head_row[5]`` stuck at 1 in ``head_row + 2`` of context 2 (third
       line from the head)
     - caught by ``latency``
   * - slice 27
     - ``request && !request_write`` stuck at 1 in the load of
       ``reg_rdata``
     - equivalent at the top's ports (section 3.5)
   * - slice 93
     - bit 27 of ``OUT_OF_WINDOW`` stuck at 0
     - out of reach of a short test (section 3.6)

2 New tests
-----------

2.1 Request count
~~~~~~~~~~~~~~~~~

Top 30 and slice 21 make a slice read a wrong row of the ready bitmap when
it counts the lines that run unbroken from a head. A count that is too low
loses the grant that keeps one line every two cycles, and one that is too
high grants a line that is not there, which counts in ``EMPTY_GRANTS``.
Both show only in a slice with one context at work and a window whose
ready lines differ between the right and the wrong row. The runs either
had several contexts counting in one slice (the count saturates), kept the
whole window ready (``one_slice``), or filled gaps while other slices were
releasing, so that the round robin picked those. A probe in the ``registers``
run showed slice 7 counting 3 lines for context 1 where 1 was ready, while
the other contexts of the slice counted ready lines of their own and other
slices shared the picks, so no grant came back empty.

``latency`` now takes every context of every slice alone, with its head in
the lower and then the upper half of the rows, through a run of five filled
at its head and a full window with its second or third line missing. The
run of five must reach the host within 12 cycles (west) or 13 (east) and
leave its fifth line 8 cycles after the first, and ``EMPTY_GRANTS`` must
read 0 after each slice. The limits are checked without printing figures.

The plan's section 11.3 states that mutants of the count at depths 3 and 4
survive because only the values 0, 1 and 2 or more change a grant. That
holds for the west slices only. An east slice has up to two picks in
flight, so a count of 2 against 3 decides a grant, and slice 21 is caught.
At depth 4 the count changes only where it is already 3 or more, so such a
mutant cannot be told apart at the ports.

2.2 Test in a grant cycle
~~~~~~~~~~~~~~~~~~~~~~~~~

Slice 2 keeps the FIFO head waiting in every grant cycle, also when the
write stage is empty. A copy of line h that reaches the test stage in the
grant cycle of line h is then tested against the new head and counted late
instead of duplicate (the interface specification, section 8.3). The
``dup_window`` racers allow either outcome, and no run timed a copy into
that cycle.

``dup_window`` now sends a copy of a line 1 to 11 cycles behind it on the
multicast stream, to an idle west slice (4) and east slice (2). The line
crossing the port in cycle c is granted in cycle c + 8 (west) or c + 10
(east), and the copy is tested in cycle c + d + 3 or c + d + 4, so copies
up to d = 5 (west) or 6 (east) are duplicates and the rest are late. Both
counters are read exactly. Moving either boundary by one cycle fails on
the unchanged RTL (``register 4101 reads 00000005, expected 00000004``).

2.3 Runs on the mutants
~~~~~~~~~~~~~~~~~~~~~~~

The table gives the runs that fail on each mutant with the new cases. Each
mutant copy was built with the Verilator options of ``mk/bench.mk`` and
``--no-assert``, and run through all twelve runs. Every run passes on the
unchanged RTL, also with the uncommitted ``rtl/rob_release_arbiter.sv`` of
the working tree (``make bench``).

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Mutant
     - Failing run
     - First failure
   * - top 30
     - ``latency``
     - ``run_of_five_span_east_cycles is 20 cycles, limit 8``
   * - slice 2
     - ``dup_window``
     - ``register 4101 reads 00000004, expected 00000005``
   * - slice 21
     - ``latency``
     - ``run_of_five_span_east_cycles is 10 cycles, limit 8``

With the runs of five left out of the case, the full windows catch both
count mutants on their own (``register 7106 reads 00000006, expected
00000000`` for top 30, ``register 2106 reads 00000001`` for slice 21). The
other six mutants pass all twelve runs.

3 Survivors without a test
--------------------------

3.1 Write data reloaded (top 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice takes ``reg_wdata`` only in the cycle after the access starts, when
the mutant shows the crossing data of the cycle before the start instead of
the start cycle. The node changes ``cross_wdata`` only at a ring edge that
takes a request, and it raises ``cross_req`` at that edge or later. Through
the two synchronizer flops the access starts two core edges after the rise
at the earliest, and the request stays up until it is answered or a ring
reset lowers it, neither of which comes with a new take. The data is then
the same in both cycles. A probe that compared the two found no difference
in the twelve runs.

3.2 Line kept across a change (top 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line of context 2 held in the write stage through the grant cycle in
which context 2 changes is written one cycle late and sets a ready bit
after the clear. A line can be held only for a context that was enabled,
so the change is a disable. The disabled context offers nothing and counts
nothing, and the next enable clears its ready bits again before any line
of the new binding is written or read. A probe in every slice found the
condition in none of the twelve runs.

3.3 Ninth ingress credit (top 15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credits held by the top equal the lines in the FIFO, the lines on
their way to it and the credits on their way back. The FIFO pops in every
cycle in which it holds a line, except a grant cycle with a line held in
the write stage, and no slice is granted in two consecutive cycles. Where
a push meets a full FIFO, the cycle before popped and its credit is still
in the ``in_credit`` register, so nine credits leave at most eight lines in
the FIFO. Where it holds eight and takes one, the pop of that cycle reads
the entry being written. With assertions on, the FIFOs peaked at 8 entries
with nine credits and at 7 with eight, and ``no_overflow`` never fired.

3.4 Orphaned slice access (top 103)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice access is orphaned when its request falls before the slice
answers, four core cycles after the start. The request rises at a ring
edge and can fall only at a later one, about eleven core cycles on at 100
and 1,100 MHz. An orphan needs a ring period under about four core
periods, and a new request that meets its late answer one under about two.
The specified clocks allow neither, and the twelve runs never set
``orphan_q``.

3.5 Read data on writes (slice 27)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice drives read data on writes and outside the acknowledge. The core
side takes a slice's read data only while that slice acknowledges, and
answers every write with data 0, so only the slice's own ``reg_rdata`` port
differs. The slice is tested through the top's testbench, which cannot
read that port.

3.6 Counter bit 27 (slice 93)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bit shows after 2^27 out-of-window drops, at most one a cycle. That is
about 45 minutes of simulation at the testbench's speed, against the 40
seconds that all runs may take together.

4 Catch figures
---------------

The table compares the figures before and after the change. The new ones
come from ``signoff run signoff/rob_top.toml --only
lock,design,bench,coverage,mutants --out build/exp/mutants/top`` and the
same for ``signoff/rob_slice.toml`` with ``--out build/exp/mutants/slice``,
on ``9847c4a`` with the working tree's uncommitted
``rtl/rob_release_arbiter.sv``, three cores each.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Before
     - After
     - Survivors after
   * - top, all
     - 26 of 30
     - 27 of 30
     - 1, 3, 14 (the credit, renumbered)
   * - top, control
     - 19 of 20
     - 19 of 20
     - 103
   * - slice, all
     - 27 of 30
     - 29 of 30
     - 27
   * - slice, control
     - 19 of 20
     - 19 of 20
     - 93

Coverage read 99.65% of lines and 99.62% of branches at the top and 100%
of both at the slice. Every bench item passed at both levels. The
``latency`` run now takes 1.2 s instead of 0.2 s, and the twelve runs
about 10 s together.

5 Not checked
-------------

The draw moved in ``rob_release_arbiter`` with the uncommitted edit of the
working tree. Mutant 8 of the earlier draw (caught) gave way to mutant 17,
a bit of ``pick_slice`` that ``repair_malformed`` catches, and mutants 9 to
16 moved down by one, the credit mutant to 14.

Gate-level runs of the new cases were not made. ``latency`` now simulates
101 us and ``dup_window`` 51 us, so at the 4.2 us a second of the
gate-level runs of ``top_signoff_1`` they take about 24 s and 12 s from
each start, below the 52 s of ``registers``.

The write stage discard of the interface specification, section 8.4, is
still never reached by any run, and top 3 shows that nothing at the ports
depends on it. A run with the core clock under about twice the ring clock
would reach the orphan path of top 103, but it lies outside the specified
clocks and was not added. The probes of section 3 ran on the twelve runs of
the new cases with assertions on.
