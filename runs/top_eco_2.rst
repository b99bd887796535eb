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
``top_route_4`` before its ECO stage, with the slice's final views. It was
not recorded.

.. code-block:: text

    signoff run signoff/rob_top.toml -D top_dir=build/exp/top_r4 -j 6 --out build/exp/so_top_r4

The folder links the base flow's final results under the names that
sign-off's ``[files]`` reads. The top's GDS there holds the slice's GDS from
before its ECO, while the configuration names the final one, so LVS stops
at the cell comparison. That failure comes from the trial setup, not from
the layout. The trial was stopped after 59 minutes, before its DRC ended,
to give the top's own sign-off the machine.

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
59.1 ps on 111 registers. The worst is the multicast skid's spare register
``u_mc_skid.spare_data_q[538]``, behind the skid's spare clock gate, whose
branch the tree hangs late (``top_route_4``, section 1). The ring clock's slew passes, and one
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

``top_eco_2a`` (``1103d89``) ran the stage without the skew. Its log was
read while it ran and then overwritten by the next run, so only these
figures are kept. Repair took the ECO session from -47.9 ps of setup and
-12.5 ps of hold to -15.1 ps and -3.2 ps, and added 503 cells for 999
nets. The credit counters were the worst paths. The run was stopped in
its second routing pass to add the skew.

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

A probe ran the same repair and wrote the placed database
(``build/exp/eco_probe_top``). The table gives the new cells by kind.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cells
     - Count
     - Within 50 um of the west edge
   * - hold cells (HB4)
     - 187
     - 178, 39 of them on input port nets
   * - wire buffers
     - 282
     - 120
   * - slew buffers
     - 33
     - 19
   * - split buffers
     - 3
     - 0
   * - skew buffers
     - 5
     - 5

Many of the wire buffers repair slew on scan hops: an x1 scan flop of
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

``top_eco_2c`` (``29c4ef8``) ran the stage with this change. Its repair
matches ``top_eco_2b``. The first routing pass routed all 52,230 nets, and
the router reached no violation in its ninth iteration (iteration 8), 74
minutes into the pass. A trial sign-off ran beside it for most of that time. The stage took
87 minutes with its final report and GDS.

.. code-block:: text

    ECO: 52230 nets are routed again (every net)
    iteration        0       1      2     3    4    5    6    7    8
    top_eco_2c   26527    3817   2634   132   11    2    1    1    0
    ECO time detailed route 1      4568 s

.. image:: img/top_eco_2c.png
   :width: 640
   :alt: routed top after the ECO stage of top_eco_2c

The picture is the final report's image of the ECO stage, scaled down.

4 Results of top_eco_2c
-----------------------

The final report reads setup -101.2 ps at SS (TNS -1,275 ps), hold
-9.07 ps, 22 pins over the slew limit, 8,006.8 um² of standard cells and
119.4 mW. Probes with one corner loaded, as sign-off reads them, give
-110.0 ps of setup on 172 endpoints at SS and -7.1 ps of hold on 11
endpoints at FF.

The credit counters now pass, with their hold at FF kept.

.. code-block:: text

    u_ingress_arbiter.credit_q[15]/D      SS setup    +20.4 ps   (-18.2 before)
    u_stage_west.out_data[390]/D          SS setup    +30.6 ps   (onward from the counters)
    u_ingress_arbiter.credit_q[17]/SI     FF hold      +4.0 ps   (+15.7 before)

The repair caused the remaining setup loss. The worst paths are multicast
ingress ports into the skid's output registers, and on the worst path hold
repair put two new HB4 cells.

.. code-block:: text

    u_host_port.gen_entry[7].line_q[203]/CLK (reference)    615.6 ^
    mc_data[468] (in), input external delay   410.0        1025.6 v
    hold37272/Y (HB4xp67_ASAP7_75t_R, new)   158.3        1194.0 v
    hold34529/Y (BUFx2_ASAP7_75t_R)           74.9        1268.9 v
    hold37273/Y (HB4xp67_ASAP7_75t_R, new)   176.0        1444.9 v
    input415/Y, _31488_/Y                                  1537.3 v
    u_mc_skid.out_data[468]/CLK (head_clk)                 1472.6 ^   (909 + 563.6)
    slack                                                   -110.0

Two causes meet on these paths. First, the ECO's session times the nets it
adds as wire load, and read +1.1 ps of setup after its repair. Routed, the
two HB4 cells of the worst path took 158 and 176 ps at SS. Second, the
path as timed clocks the skid's output register 52 ps before the reference
register of the port budgets. That comes from the derate rather than from
the tree's balance. The capture takes the early arrival, derated by 5%
along a clock path of about 600 ps that it shares with the reference
register only at the root, while the input delay counts from the
reference's late arrival. In late arrivals, the registers of both skids
sit 30 to 37 ps after the mean of all registers (a probe on the same
database at SS). The results are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Registers
     - Count
     - Late arrival at SS, mean (min to max)
   * - all registers of the top
     - 10,506
     - 612.5 ps
   * - ``u_host_port``
     - 5,497
     - 604.5 ps (564.6 to 657.6)
   * - ``u_mc_skid.out_data``
     - 576
     - 644.3 ps (628.3 to 665.4)
   * - ``u_mc_skid.spare_data_q``
     - 576
     - 649.4 ps (627.3 to 677.8)
   * - ``u_rp_skid.out_data``
     - 321
     - 643.8 ps (628.7 to 651.7)
   * - ``u_rp_skid.spare_data_q``
     - 321
     - 642.2 ps (631.9 to 658.2)

The latest spare registers of the multicast skid set the port skew. The
ingress ports lose about 50 ps of setup to the derate on the long unshared
clock paths, as the credit paths did before (``top_route_4``), and the
ECO's hold cells came on top of it. A shorter insertion, or a longer
common path between the skids and the reference register, would give that
time back better than more delay cells.

5 Sign-off (top_signoff_2)
--------------------------

``make signoff-top`` on ``28e7028`` judged the results of ``top_eco_2c``
(``signoff run signoff/rob_top.toml --record -j 14``, 48 minutes, with the
own checks beside it). It is recorded in ``runs/signoff.csv``. The lines
below are summarized from its log and report.

.. code-block:: text

    OPEN  slack        setup/func/SS: -0.11 ns, mc_data[468] to u_mc_skid.out_data[468];
                       172 of 26001 endpoints, -2.157 ns in all
                       hold/func/FF and hold/shift/FF: -0.007083 ns, rp_data[1] to
                       u_rp_skid.spare_data_q[1]; 11 endpoints, -0.0236 ns in all
    OPEN  electrical   slew/func/SS: 22 pins over; worst wire24405/A 0.4818 ns,
                       wire37240/A 0.4382 ns (TT 17 pins, FF 37 pins)
    OPEN  clocks       port_skew/func/SS/core_clk: 0.062007 ns (at most 0.04545),
                       u_mc_skid.spare_data_q[538] at 0.6323, mean 0.5703; 124 of 2438
                       (TT 55.1 ps on 20, FF 51.0 ps on 1); slew/func/TT 79.6 ps at
                       u_mc_skid.spare_data_q[538]/CLK (at most 60)
    PASS  lvs, drc (258 rules), routing, ir (VDD 1.60%, VSS 1.71%, at most 2%),
          power (420 mW at TT on the workload), levels (rob_slice says PASS),
          goals (die 358,170 um2, at most 364,380), bench, coverage, mutants,
          gatesim, equiv, crossings, sdc, constrained, exceptions, corners, ...
    SIGNOFF OPEN rob_top (not signed off): 26 passed; open: slack, clocks, electrical

The table sets the trial before the stage beside this run.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``top_signoff_2t``, before the stage
     - ``top_signoff_2``, after ``top_eco_2c``
   * - setup WNS at SS, functional
     - -47.9 ps on 215 endpoints
     - -110.0 ps on 172 endpoints
   * - setup TNS at SS
     - -1,898 ps
     - -2,157 ps
   * - hold WNS at FF
     - -12.5 ps on 84 endpoints
     - -7.1 ps on 11 endpoints
   * - pins over the slew limit at SS
     - 193, worst 0.577 ns
     - 22, worst 0.482 ns
   * - port skew at SS
     - 59.1 ps on 111 registers
     - 62.0 ps on 124 registers
   * - ingress credit counters, setup at SS (probes)
     - -18.2 ps
     - +20.4 ps
   * - DRC / LVS
     - not reached (trial stopped) / stopped at the slice's cell (trial)
     - pass / pass
   * - verdict
     - trial, not recorded
     - SIGNOFF OPEN

Against the trial before the stage, the ECO cut the slew pins from 193 to
22 and the hold misses from 84 to 11 (-12.5 ps to -7.1 ps). Its hold
cells on the ingress ports cost setup: -47.9 ps on 215 endpoints became
-110.0 ps on 172. The port skew is about as before (59.1 to 62.0 ps), since the stage does not
touch that branch. The 22 pins left at SS are the inputs of wire buffers
(the flow's ``wire24405``, the stage's ``wire37240`` and ``wire37242``),
of gates (``_27775_``, and ``_35061_`` to ``_35127_``), of four buffers, two scan
inputs of the skids and ``u_host_port.accepted``. They were not traced
further.

6 Own checks
------------

``make own-checks`` ran on the ECO stages' results of both levels
(``slice_eco_4``, ``top_eco_2c``), beside the top's sign-off, and failed.

.. code-block:: text

    slvt_share: PASS 4.2% within 35%    (rob_slice, 1,717 of 40,813 cells)
    slvt_share: PASS 11.4% within 35%   (rob_top, 5,478 of 47,965 cells)
    XCHECK PASS rob_slice
    rtl/rob_release_arbiter.sv:63: error: A reference to a net or variable (`s')
        is not allowed in a constant expression.
    xcheck: FAIL rob_top iverilog stopped
    scan_flush: PASS 4 chains in rob_slice
    scan_flush: PASS 36 chains in rob_top
    flat_timing: FAIL flat_func_ss: setup    (WNS -135.8 ps, TNS -18,196.8 ps)
    flat_timing: PASS flat_func_ff           (hold WNS +0.1 ps)
    flat_timing: PASS flat_shift_ss          (setup WNS +21.2 ps)
    flat_timing: PASS flat_shift_ff          (hold WNS +0.1 ps)
    arbiter-equiv: PASS, the proof passed and the short east window failed as expected

The four-state simulation of the top stops in Icarus Verilog. Line 63 of
the release arbiter selects one bit of an element of the packed array
``rel_request`` (``[7:0][2:0]``), with the element indexed by the loop
variable of an ``always_comb``. That line came in with the
registered eligibility (``627851f``), which the language allows and which
Verilator, Yosys and sign-off read. Icarus does not, so the check cannot
run on the top. It fails, as a check that cannot run must, and is listed
as open. Neither the RTL nor the check was changed. The slice passes.

Flat timing's worst setup path is the one the top's sign-off names,
``mc_data[468]`` into ``u_mc_skid.out_data[468]`` (-135.8 ps, against the
mean of both levels' registers). By interface at SS in ``func``: ingress
-83.8 ps, release -39.5 ps, egress +8.8 ps, register bus -22.1 ps, reset
-6.4 ps, scan -74.1 ps. Flat hold passes at FF in both modes by +0.1 ps,
where the top's sign-off with the slice's timing model reads -7.1 ps on
port registers of both ingress skids.

7 Next
------

These were not run here, and each follows from a cause above.

- Tree: shorten the insertion (about 600 to 650 ps at SS, against the
  plan's 550 ps) and lengthen the clock path that the ingress skids share
  with the registers near the mean, since the derate on the unshared part
  costs the ingress ports most of their setup. Bring the multicast skid's
  latest spare registers (up to 65 ps after the mean) within the port skew
  window, and mend its one clock pin over the slew limit.
- ECO: time the cells that the repair adds with their placed wire, or bound
  the hold repair on port paths by a setup margin that covers an HB4's
  routed delay (158 to 176 ps at SS here against the session's estimate).
  Place hold cells by their loads, and not at the west edge.
- Scan: stitch the west stage and the skids by distance, so that no x1
  scan flop drives a hop of 100 um.
- Four-state simulation of the top: Icarus cannot read line 63 of the
  release arbiter.
