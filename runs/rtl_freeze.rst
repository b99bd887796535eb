.. rtl_freeze.rst  RTL freeze and the outline it measures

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
