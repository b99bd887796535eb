.. ===========================================================================
.. rtl_freeze.rst  RTL freeze and the outline it measures
.. ===========================================================================

RTL freeze
==========

The RTL is frozen at commit ``7f951cc``. From this commit on, an RTL change
needs a reason from a report, a review or a failing test, and CI runs
``signoff run --only coverage`` at both levels beside the testbench and the
mutants.

1 Last changes before the freeze
--------------------------------

The table lists the RTL changes of the first full pass and the reason for
each.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Review
   * - Skid entry clock-gate enables of the host port from registers only
       (``in_valid`` and the write pointer)
     - ``top_grt_1``: the eight enables were up to 164 ps short, from
       ``host_ready`` through six levels of logic into gates clocked about
       230 ps ahead of their flops
     - design review, E1
   * - Host output register on the free-running clock with a hold
       multiplexer, its clock gate removed
     - ``top_grt_1``: the gate's enable from ``host_ready`` was 99 ps short
     - design review, E2
   * - Checks of seven modules start after four reset cycles
     - ``slice_signoff_1``: gate-level runs from a random start state fired
       the assertions before reset
     - none needed (assertions only, removed by synthesis)

After the changes the testbench passes its twelve runs, and the top reads
99.66% of lines and 99.61% of branches covered, with 26 of 30 mutants and
19 of 20 control mutants caught (``signoff run signoff/rob_top.toml --only
lock,design,bench,coverage,mutants`` on ``7f951cc``).

2 Outline from the routed slice
-------------------------------

The figures come from the routed slice of run ``slice_route_2`` (the slice
flow on ``7f951cc``), read by ``make slice-outline-figures``. Standard cells
exclude taps, fill and decap cells. Utilization counts standard cells, taps
and macros against the core.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - standard cells
     - 40,616 cells, 5,764.9 um² (5,858.4 um² with taps)
   * - macros (eight ``fakeram7_64x256``, one ``fakeram7_256x32``)
     - 12,799.9 um²
   * - core now
     - 175.014 x 186.840 um, utilization 57.1%
   * - core at 56% utilization, same aspect
     - 176.662 x 188.600 um (33,318 um²)
   * - slice outline at 56%, with the flow's die margin
     - 178.822 x 190.760 um
   * - top outline, 40 um strips, 10 um channels, 60 um spine
     - 825.289 x 441.519 um, aspect 1.87

The slice is built at 177.174 x 189.000 um, 1.8% under the 56% outline
in area, and the top at 817.344 x 438.210 um with 9.45 um channels.

3 Changes after the freeze
--------------------------

The table lists the RTL changes made after the freeze, each with its
reason.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change and commit
     - Reason
     - Review
   * - Release merges OR their slices by column in two modules that
       synthesis keeps (``rob_release_pair``, ``rob_release_half``),
       ``f7a08b1``
     - ``top_route_1``: 2,560 nets crossed the spine at x = 600 um against
       2,187 horizontal tracks on M4 and M6, with 1,128 overflow tiles left
       at global route
     - design review, section 7 (G1 to G7)
   * - Release arbiter registers each slice's eligibility a cycle ahead, so
       that its pick reads registered bits only, ``627851f``
     - ``top_route_2``: the west grants missed by up to 187 ps across the
       pick and the grant register
     - design review, section 8, and ``make arbiter-equiv``

With the merge change, the top's mutant check first caught 25 of 30 mutants, one
short of its bar: a stuck address bit 62 of slice 7 in the east merge's
column pair survived, since no test case set address bits 58 to 63. The
cases' base addresses now toggle those bits (``e3083a4``), and the top then
catches 26 of 30 mutants and 19 of 20 control mutants, the slice 27 of 30
and 19 of 20, with every bench item passing at both levels (``signoff run
signoff/NAME.toml --only lock,design,bench,coverage,mutants`` on the working
tree of ``e3083a4``).

The outline figures rest on ``slice_route_2`` alone. The slice was not
rebuilt at the outline of 56%, and the top's outline at 56% was computed from the
slice's, not placed. Sign-off, flat timing and the gate-level runs were not
part of the freeze.
