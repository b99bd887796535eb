.. ===========================================================================
.. mutants_3.rst  mutant survivors after the backlog-first pick
.. ===========================================================================

Mutant survivors after the backlog-first pick
=============================================

The release arbiter's backlog-first pick (``2cab197``) adds logic that
sign-off's mutant check draws from. The top's check was run as CI runs it,
``make ci-function-top CI_CORES=3`` (``signoff run signoff/rob_top.toml
--only lock,design,bench,coverage,mutants``), on clean clones of each
commit below. The slice's check was run once, on ``2cab197``.

1 Results
---------

The table gives the catch figures and the survivors of each run. The
catch counts of the runs on ``2cab197`` were not kept, only their verdicts
and survivors.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Commit
     - Level, all
     - Level, control
     - Survivors
   * - ``2cab197``
     - top, passes
     - top, passes
     - 1, 4, 15, 28 (all), 104 (control)
   * - ``2cab197``
     - slice, passes
     - slice, passes
     - 27 (all), 93 (control)
   * - ``f68addf``
     - top 27 of 30, one more proved equivalent
     - top 19 of 20
     - 1, 4, 15 (all), 104 (control)

Survivor 28 of ``2cab197`` is new: in ``backlog_next`` the condition
``inflight[s] == 2'd0`` stuck at 0 for one slice, so that a slice with no
grant in flight needs four lines, not two, for a backlog. No run looked at
which of two eligible slices leaves first. The latency run now ends with a
phase for every slice d (``f8f1e47``, ``f68addf``): with the host stopped,
nine lines of slice d − 2 take every host credit, slice d − 1 gets one line
and slice d two, and when the host resumes slice d's first line must leave
57 cycles after it was taken. Slice d − 1 comes first in round-robin order,
so the mutant, and the arbiter before the backlog rule, send that line at
58 cycles. The phase was run with the decode stuck for each of the eight
slices in turn (a copy of the RTL under ``/tmp``), and each copy failed it
at 58 cycles. The first form of the phase, on slice 1 alone (``f8f1e47``),
did not catch sign-off's mutant, which acts on another slice's bit.

The other survivors are those of ``mutants_2``, under new numbers: top 1
(write data reloaded), 4 (line kept across a change, 3 there), 15 (ninth
ingress credit) and 104 (orphaned slice access, 103 there), and slice 27
(read data on writes) and 93 (counter bit 27). Each has the argument given
in ``mutants_2``, section 3, which this change does not touch.
