.. ===========================================================================
.. mutants_4.rst  mutant survivors after the depth-first pick
.. ===========================================================================

Mutant survivors after the depth-first pick
===========================================

The release arbiter's depth-first pick (``685e966``) changes the logic that
sign-off's mutant check draws from at the top. The top's check was run as
CI runs it, ``signoff run signoff/rob_top.toml --only
lock,design,bench,coverage,mutants``, in the CI trial on a clean clone of
``7b243c4`` and with ``make ci-function-top CI_CORES=3`` on a clean clone
of ``66b198c``. The slice's check ran in the same CI trial.

1 Results
---------

The table gives the verdicts and survivors of each run.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Commit
     - Level, all
     - Level, control
     - Survivors
   * - ``7b243c4``
     - top, passes
     - top, passes
     - 1, 3, 13, 15 (all), 103 (control)
   * - ``7b243c4``
     - slice, passes
     - slice, passes
     - 27 (all), 93 (control)
   * - ``66b198c``
     - top 27 of 30 (90%)
     - top 19 of 20 (95%)
     - 1, 3, 15 (all), 103 (control)

Survivor 13 of ``7b243c4`` is new. In the round robin's test for a
member at or above the pointer, ``upper_below[7] | upper[7]``, bit 7 of
``members & pointer`` was stuck at 0, so slice 7 was skipped whenever the
pointer covered it alone. The fair round robin shares the search, so slice
7 then waited far beyond the wait bound. The RTL assertion
``a_wait_bound`` fails on it in the ``one_slice`` run, but the mutated
netlists that sign-off simulates do not carry the RTL assertions, and no
run timed a slice's wait. The last phase of the ``one_slice`` run, in which
every context of every slice has a full window at once, now times each
context's first line against the wait bound, 256 picks and 13 cycles after
the last first line arrives (``66b198c``). A copy of the RTL with the
mutation and without the assertion fails it at 1,690 cycles, the run
passes on the design, and sign-off's check no longer lists the mutant.

The other survivors are those of ``mutants_3``, under new numbers: top 1
(write data reloaded), 3 (line kept across a change, 4 there), 15 (ninth
ingress credit) and 103 (orphaned slice access, 104 there), and slice 27
(read data on writes) and 93 (counter bit 27). Each has the argument given
in ``mutants_2``, section 3, which this change does not touch.
