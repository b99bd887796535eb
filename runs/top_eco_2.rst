.. ===========================================================================
.. top_eco_2.rst  top ECO stage on the slice's final views
.. ===========================================================================

Top ECO stage on the slice's final views
========================================

The top's ECO stage (``make top-eco``) ran on the routed top of
``top_route_4``. It used the final views of the slice, which signs off in
``slice_signoff_3``. The runs traced the worst paths first, then moved the
clock of the ingress credit counters (useful skew), and changed how the
stage routes. A trial sign-off of the top before its ECO gives the figures
the stage starts from.

1 Starting point
----------------

Run ``top_signoff_2t`` is a trial sign-off of the routed top of
``top_route_4`` before its ECO stage, with the slice's final views:
``signoff run signoff/rob_top.toml -D top_dir=build/exp/top_r4 -j 6 --out
build/exp/so_top_r4``, not recorded. The folder links the base flow's
final results under the names that sign-off's ``[files]`` reads. The
top's GDS there holds the slice's GDS from before its ECO, while the
configuration names the final one, so LVS stops at the cell comparison.
That failure is an artefact of the trial and says nothing about the layout.

.. code-block:: text

    FAIL  lvs          1 of 3 items passed: rob_slice is not drawn as in its library
    OPEN  electrical   slew/func/SS: 193 pins over; worst wire32636/A 0.5771 ns,
                       input598/A 0.4753 ns (TT 46 pins, FF 79 pins)
    OPEN  slack        setup/func/SS: -0.047866 ns, u_merge_centre.out_data[4] to
                       u_merge_east.out_data[4]; 215 of 26001 endpoints, -1.898 ns in all
                       hold/func/FF: -0.012523 ns, u_ring_node.tag_q[2] to
                       u_ring_node.ring_out_frame[50]; 84 of 25999 endpoints
    OPEN  clocks       port_skew/func/SS/core_clk: 0.05908 ns (at most 0.04545),
                       u_mc_skid.spare_data_q[538] at 0.6313, mean 0.5722;
                       111 of 2438 port registers over
                       slew/func/TT: 78.681 ps (at most 60) at u_mc_skid.spare_data_q[538]/CLK
    PASS  crossings, grid, bench, coverage, macros, equiv, rtl, parasitics, corners,
          power, exceptions, constrained, sdc, ir, gatesim, routing

Shift-mode setup passes, so the shift crossing of ``top_signoff_1`` is no
longer a miss. Among the worst setup paths in the report are ``host_ready``
into the host output register at -28.7 ps (-216.7 ps in
``top_signoff_1``) and the release grant of slice 0 from the reset stage at
-30.5 ps. The port skew has
fallen from 71.8 ps on 342 registers (``top_signoff_1``, stock tree) to
59.1 ps on 111 registers. They are all in the multicast skid's spare
registers, behind the skid's spare clock gate, whose branch the tree hangs
late (``top_route_4``, section 1). The ring clock's slew passes, and one
``core_clk`` pin of the same skid is over the clock slew limit at TT.

Probes in OpenROAD with one corner loaded read the same setup, hold and
slew figures as the trial. They also traced the ingress credit counters,
which miss setup by up to 18.2 ps at SS.

.. code-block:: text

    u_slice7/core_clk (rob_slice)                          374.5 ^
    u_slice7/in_credit (rob_slice)               487.2     861.6 v
    place30951, place30950, place30948, place30947   four repeaters, 403.6 ps
    _34187_ .. _45761_ (OA211, AND3, OR3, NAND3)                 1412.7 ^
    u_ingress_arbiter.credit_q[31]/CLK   (west branch)         1433.7 ^
    clock uncertainty -27.0, reconvergence pessimism +20.1, setup -32.3
    slack                                                       -18.2

Slice 7's credit return crosses the die to the arbiter in the west strip.
The credit registers' own paths onward keep 77.4 ps of setup at SS. Their
hold keeps 31.3 ps at FF on ``D`` and 15.7 ps on the scan input.

2 Useful skew on the credit counters
------------------------------------

The stage now puts one buffer (``ECO_SKEW_CELL``, a BUFx2 RVT) before the
clock pins of the registers that ``ECO_SKEW_REGISTERS`` names, one for
each leaf net, at the middle of the pins (``129e129``). The 32 credit
registers sit on five leaf nets. A probe of the change on the same
database reads the credit paths at +12.6 ps at worst, and their paths
onward at +37.8 ps. A BUFx4 LVT gave +8.5 ps.

3 Runs
------

``top_eco_2a`` (``1103d89``) ran the stage without the skew. Repair took
the ECO session from -47.9 ps of setup and -12.5 ps of hold to -15.1 ps
and -3.2 ps. It added 503 cells for 999 nets, and the credit counters led.
The run was stopped in its second routing pass to add the skew.

``top_eco_2b`` (``129e129``) ran with the skew.

.. code-block:: text

    ECO before: 232 slew and 0 capacitance violations, 98 setup and 80 hold endpoints
    ECO skew: 5 buffers for 32 registers
    ECO after repair: 91 slew and 0 capacitance violations, 0 setup and 3 hold endpoints
    worst slack max 1.1   worst slack min -3.2   tns max 0.0
    ECO: 510 cells added, 87 resized (60 in place), 1003 nets to route
    [ERROR DRT-1231] Pin u_merge_centre.out_data\[137\]$_DFF_P_/SE does not have access point
    ECO time detailed route 1       387 s
    detailed route 2: 12321, 1877, 1531, 1345, 1337, 1336, 1335 ... 1335 violations
    ECO time detailed route 2      3055 s

The new cells are 141 BUFx2 wire buffers, 139 HB4 hold cells and 39 HB4
hold cells on input port nets within 50 um of the west edge, and 38 more
elsewhere. The wire buffers repair slew on scan hops: an x1 scan flop of
the west stage or the ingress skid drives the scan input of a flop about
100 um away (HPWL 88 to 114 um). The 1,335 markers left after ten
iterations were 1,024 shorts and 203 end-of-line keep-outs, and 1,001 of
them lay within 50 um of the west edge, 548 within 4 um. Their nets are
``mc_data`` and ``rp_data`` port nets and the new cells' nets. There the
ingress ports enter, and the kept wires left the rerouted nets no room. The
run was stopped before its third pass. That pass would have searched every
cell for each marker's window, and the code then had no limit on it.

The stage now routes every net from its guides in its first pass
(``ECO_ROUTE_EVERY_NET``, ``29c4ef8``): kept nets from the flow's global
route, changed nets from the incremental one. The flow's own route of every
net had cleared 25,631 markers in six iterations (``top_route_4``). The
route runs at the flow's 14 threads. The marker window is left out above
200 markers, and a failed stage writes its database.
