.. ===========================================================================
.. slice_route_3.rst  slice on the re-derived port budgets, and its ECO
.. ===========================================================================

Slice on the re-derived port budgets
====================================

The slice was rebuilt from synthesis on the port budgets taken from the
routed top (the Stayton-ROB plan, section 9.5, commit ``627851f``), at six
threads, in a folder of its own that then became ``build/flow_slice``. The
RTL of the slice did not change. Its ECO stage then ran twice on the routed
database, once as committed in ``73824dc`` and once with hold repair added
(``6df8dc1``). Other layout runs shared the machine throughout.

1 Flow
------

Synthesis to the final report took 77 minutes, 46.5 of them in detailed
route, which reached no violation in its sixth iteration (13,662, 1,725,
1,177, 24, 1, 1, 0). The final report reads setup +9.04 ps and no negative
TNS at SS. Hold misses by 5.21 ps at FF into SRAM data inputs, and 59 pins
on two high-fanout nets exceed the 0.32 ns slew limit (worst 376 ps at
``_49202_/A1``), as in ``slice_signoff_2``.

.. code-block:: text

    finish report_worst_slack    worst slack max 9.04
    finish report_clock_skew     220.59 setup skew
    5_2_route  46:27  (541% CPU)     3_6_place_repair_timing  6:55     5_1_grt  7:36

2 ECO
-----

The stage's repair split the two nets with BUFx16f cells, and the hold
repair added six HB4xp67 on SRAM data inputs. In the ECO's own session
(both corners, extracted parasitics) setup stays at +9.04 ps and hold goes
from -3.61 to +5.04 ps. The incremental route did not close.

.. code-block:: text

    ECO: 9 cells added, 0 resized, 18 nets to route
    ECO time detailed route 1      2068 s
    ECO: net net16005 is routed again (router marker)
    ECO: net net9877 is routed again (router marker)
    violation type: Short   net:u_buffer.g_bank\[2\].u_half_b.read_data\[74\] net:net9877     M2 (129.38, 97.58)
    violation type: Short   net:u_buffer.g_bank\[3\].u_half_b.read_data\[71\] net:net16005    M2 (130.20, 97.51)
    ECO time detailed route 2      3428 s

Both passes left the same two M2 shorts between the new buffers' nets and
two SRAM read-data wires beside them, as ``slice_eco_2a`` and ``2b`` left
one before the two-site padding. The third pass was stopped, so no
final database, GDS or view of the ECO exists from this run, and the slice
was not signed off. The route of the first pass alone took 34 minutes for
18 nets, because the router repeats pin access and full sweeps of the
slice. The next step is to keep the ECO's new cells away from the macros'
pin edges, or to pad them further, and to run the route of the stage at
the fourteen threads that ``be1e93a`` gives it.

3 Figures
---------

The table compares the run with ``slice_signoff_2``'s database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``slice_route_2``
     - ``slice_route_3``
   * - setup WNS at SS, final report
     - -0.6 ps
     - +9.04 ps
   * - hold at FF, final report
     - not recorded (+4.4 ps at sign-off)
     - -5.21 ps
   * - slew pins over 0.32 ns
     - 63 (sign-off)
     - 59 (ECO session)
   * - detailed route
     - 58 minutes, 0 violations
     - 46.5 minutes, 0 violations
   * - ECO, hold in its session / router markers
     - not run on this database
     - +5.04 ps / 2 shorts after two passes

Sign-off, the views and flat timing were not run on this slice.
