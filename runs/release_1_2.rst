.. ===========================================================================
.. release_1_2.rst  release 1.2, make signoff from a clean checkout
.. ===========================================================================

Release 1.2
===========

Release 1.2 is the layout of two changes to release 1.1: the release
arbiter picks the deepest slice first (design review, section 10), and the
top's ECO stage keeps the flow's hold cells through its slew and setup
repair. It was made from a clean checkout on an empty build folder, by
``make slice-base-views`` and then ``make signoff``.

1 Commit and run
----------------

The clone was made at ``823a4a0`` (release 1.1's records) and ``make
slice-base-views`` started at 22:22 UTC on 24 December. It was moved to
``685e966`` (the arbiter) at 23:28, during the slice's detailed route, and
then forward to ``358bbff`` at 23:39 and ``7b243c4`` at 00:04, and to
``9d4b766`` (the ECO stage) and ``66b198c`` (the one-slice run's wait
check) between 00:50 and 00:56, each before the first stage that reads its
change. No slice stage reads the
arbiter: the slice's detailed route wrote the same database as
``release_1_0`` and ``release_1_1`` byte for byte (``5_2_route.odb`` sha1
``5da9c29a3978``), and its views before the ECO stage equal release 1.1's
(Liberty at each corner and LEF). ``make signoff`` started at 23:40.
A second ``make signoff`` was started in error at 23:37, while the first
invocation was still writing the slice's views, and was stopped within a
minute. The views that the first invocation then finished equal release
1.1's, so the overlap left no trace. The slice's sign-off read the
testbench of ``685e966`` and the top's that of ``66b198c``. The release's
commit is ``66b198c``.

The table gives the end of each stage, from the stamps of the stages, the
logs and the sign-off folders. Three trials ran beside the run (section 4)
and a CI trial beside the top's route, so the top's global and detailed
route took longer than in ``release_1_1``.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Finished (UTC)
     - Minutes
   * - slice synthesis, floorplan and placement
     - 22:45
     - 23
   * - slice clock tree and global route
     - 22:58
     - 13
   * - slice detailed route (fourteen threads)
     - 23:33
     - 35
   * - slice final report and views before the ECO stage
     - 23:39
     - 6
   * - top synthesis and floorplan
     - 23:42
     - 3
   * - top placement and repair
     - 23:56
     - 14
   * - slice ECO stage and views (beside the top)
     - 00:03
     - 24
   * - top clock tree
     - 00:00
     - 4
   * - top global route
     - 00:27
     - 27
   * - slice sign-off, ``-j 4`` (beside the top's route)
     - 00:50
     - 47
   * - top detailed route, two iterations (fourteen threads)
     - 01:22
     - 55
   * - top final report
     - 01:24
     - 2
   * - top ECO stage (repair, route of every net, final report)
     - 02:38
     - 74
   * - top sign-off, ``-j 14``, beside the views and own checks
     - 03:30
     - 52

The run took 5 h 8 min from the first stage to the top's sign-off: 77
minutes of ``make slice-base-views`` and 3 h 50 min of ``make signoff``,
against 4 h 29 min in ``release_1_1``. The trials and the CI trial beside
it account for the longer routes. ``make signoff`` exited with make's error
2, since the own checks fail on flat timing (section 7).

2 Slice
-------

The slice's layout is that of ``release_1_0`` and ``release_1_1``, and its
ECO stage made the same repair. Its sign-off passes, with the figures of
``release_1_1`` except those that the longer workload run changes:

.. code-block:: text

    SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    func   setup SS +9.28 ps   hold FF +7.21 ps   (hold SS +30.59 ps)
    shift  setup SS +4231.9 ps hold FF +7.21 ps
    power 50.27 mW on the workload run (75,262 ns), IR drop 0.68%
    mutants 96.7% (all), 95.0% (control)

3 Release arbiter in the placed top
-----------------------------------

The project's placement report (``report_place.tcl`` on the placed top,
ideal clocks, placement parasitics, worst of SS and FF) reads the new pick
with margin:

.. code-block:: text

    top, setup WNS / TNS                 +0.4 / 0.0 ps, hold +1.0 ps
    requests to centre                  +220.2  u_slice4/rel_request[1] -> u_release_arbiter.members_q[4]
    release arbiter                      +19.7  u_release_arbiter.marker_slice_q[3] -> pointer_q[4]
    into grant register of slice 0      +101.4  (from the reset register)
    into grant register of slice 1      +249.6
    into grant register of slice 4       +81.6  (from the reset register)
    into grant register of slice 5      +201.5

``release_1_1`` read +200.6 ps on the requests and +52.5 ps into slice 4's
grant register. The arbiter's tightest path is now its depth path, from the
slot markers through the depth, the pairwise compares and the set choice
into ``pointer_q``.

4 Trials beside the run
-----------------------

Three trials ran in a clone of their own on copies of release 1.1's build,
whose slice views equal this run's. None of them is kept in the history.

``top_place_9`` placed the top (synthesis to ``make top-place-report``,
four threads) with the arbiter of the second review, whose set choice read
the eligibility (design review, section 10, N1). It confirmed that finding
in the placed top and showed the grant paths clear:

.. code-block:: text

                                        top_place_9     release_1_2 (built form)
    requests to centre                  +43.3           +220.2 (u_slice4/rel_request[1] -> members_q[4])
    release arbiter (depth path)        +19.8           +19.7  (marker_slice_q[3] -> pointer_q[4])
    into grant register of slice 0      +239.0          +101.4 (from the reset)
    into grant register of slice 4      +109.8          +81.6  (from the reset)
    top, setup WNS at placement         -1.6            +0.4

``top_tree_3`` rebuilt release 1.1's clock tree from its placed database
with the strips' clock gates on a node of their own beside the outer
column, fed from the trunk's half, one buffer stage above their old feed,
and ran global route with its repair. The skid registers were meant to
come some 50 ps earlier, nearer the ports' mean. The hold need at the skid
inputs rose instead (before repair -51.2 ps on 1,885 endpoints, against
-12.2 ps on 992 in ``release_1_1``), and the stage's hold repair stalled on
``u_rp_skid.spare_data_q[255]`` at -12.5 ps after seven cells, with setup at
-46.8 ps (TNS -3,472.7 ps, against -70.8 ps and -1,156.5 ps). The change
was not taken.

``top_eco_6`` ran the ECO stage on release 1.1's first route with the
flow's hold cells kept through slew and setup repair (the change of
``9d4b766``), at seven route threads beside this run. Its session read
29 setup and 164 hold endpoints after repair, against 31 and 168 in
``release_1_1``'s stage, with 550 hold cells added and 183 cells resized.
It was stopped by the kernel for want of memory during its route of every
net, so no routed figure came out of it, and the change went into this
run on the analysis of ``release_1_1``'s worst paths (its record, section 5) alone. A
second copy with the hold repair's setup margin at 45 ps was stopped by
hand for memory.

5 Top, first route and ECO stage
--------------------------------

The top's global route ended with no overflow (20.0% of the resource used,
M7 3.3%), and after the stage's repair at -36.0 ps of setup (TNS -1,074.2
ps) and +0.6 ps of hold under its estimate, against -70.8 ps and +8.3 ps
in ``release_1_1``. Before that repair it read -133.5 ps and -22.4 ps on
1,543 hold endpoints, and its hold repair spent some 1,500 iterations on
one scan input (``u_registers.host_lines_q[17]``) before it stopped. The
first detailed route stopped after two iterations with 3,760 markers. The
ECO stage read the following on it:

.. code-block:: text

                                 release_1_1                    release_1_2
    routed, before the ECO       -60.1 / -34.4, TNS -5364.0     -56.2 / -8.9, TNS -3258.8
      setup / hold endpoints     419 / 679                      280 / 2
      slew violations            259                            182
    ECO repair                   890 cells, 551 hold cells      272 cells, 7 hold cells, 175 resized
    ECO session after repair     -15.6 / -19.6, 70 slew         +4.9 / +5.5, 68 slew
    ECO route of every net       0 markers after 7 iterations   0 markers after 8 iterations (63 min)
    ECO final report             -51.29 / -17.08, 19 slew pins  -83.48 / -0.18, TNS -844.2, 41 slew pins

Setup is at SS and hold at FF, in ps. The ECO stage's reference register
for the port budgets is now ``u_stage_west.out_data[61]``, where release
1.1's was a host port register, and the first route left it two hold
endpoints instead of 679. The flow's hold cells were kept through the
stage's slew and setup repair, as ``9d4b766`` intends, so its slew repair
buffered the long nets instead. Its worst setup path is then slice 3's
``in_credit`` into ``u_ingress_arbiter.credit_q[14]``: the net runs from
the east column to the west strip, and the stage put a ``BUFx2``
(``wire39404``) halfway, whose output reaches the next buffer 116.7 ps later at a slew of 371 ps (final report). The stage's
session timed that new net without wire (EST-0027) and read the path as
met. The other slew misses are the same kind of wire buffer and inputs of
the ingress skids.

6 Top sign-off
--------------

``signoff run signoff/rob_top.toml --record -j 14`` read the ECO stage's
results:

.. code-block:: text

    SIGNOFF OPEN rob_top (not signed off): 26 passed; open: slack, clocks, electrical
    PASS  drc (722 of 3,608 windows), lvs, ir (1.75%), power (437.5 mW at TT on the workload), crossings (8 of 8), goals
    fail setup/func/SS: -0.083484 ns, u_slice3/in_credit to u_ingress_arbiter.credit_q[14]; 53 of 26115 endpoints miss, by 0.7846 ns in all
    fail hold/func/FF: -0.000699 ns, mc_data[25] to u_mc_skid.out_data[25]; 3 of 26113 endpoints miss, by 0.001347 ns in all
    fail slew/func/SS: 41 pins over; worst wire39460/A 0.4744 ns, wire39456/A 0.4697 ns (27 pins at TT, 37 at FF)
    fail port_skew/func/SS/core_clk: 0.053441 ns (at most 0.04545), u_mc_skid.spare_data_q[566] at 0.5552, mean 0.5018; 4 of 2439 port registers over
    fail port_skew/func/TT/core_clk: 0.046307 ns, the same register; 1 of 2439
    fail slew/func/TT: 67.638 ps (at most 60), u_mc_skid.spare_data_q[223]/CLK; 3 of 10563 pins over

Shift mode misses hold on the same three endpoints. The worst setup paths
are slice 3's credit into its four counter bits, and after them the reset
register into the host port's acceptance:

.. code-block:: text

    -83.5  u_slice3/in_credit       -> u_ingress_arbiter.credit_q[14]
    -67.8  u_slice3/in_credit       -> u_ingress_arbiter.credit_q[15]
    -58.9  u_slice3/in_credit       -> u_ingress_arbiter.credit_q[12]
    -58.6  u_slice3/in_credit       -> u_ingress_arbiter.credit_q[13]
    -29.4  u_reset.logic_rst_n      -> u_host_port.accepted

``runs/signoff.csv`` holds this run's figures for both levels.

7 Own checks
------------

The own checks ran beside the top's sign-off on the ECO stage's results:

.. code-block:: text

    slvt_share: PASS 4.2% (slice), 9.0% (top) within 35%
    xcheck: 0 unknown cycles (rob_top 3,300 core and 292 ring cycles)
    scan_flush: PASS 4 chains in rob_slice, 36 chains in rob_top
    flat_timing: FAIL flat_func_ss   setup -74.2 ps, TNS -7,547.3 ps, hold +6.6 ps
    flat_timing: FAIL flat_func_ff   setup +134.0 ps, hold -4.5 ps
    flat_timing: PASS flat_shift_ss  setup +102.3 ps, hold +6.6 ps
    flat_timing: FAIL flat_shift_ff  setup +338.1 ps, hold -4.5 ps
    arbiter-equiv: PASS, the proof passed and every mutant failed as expected
    check_withdrawn: PASS (12 files)      run afterwards with make check-withdrawn

Flat timing reads the credit path worst at SS (ingress -74.2 ps), and
-4.5 ps on the register bus. Release, egress, reset and scan pass.

8 Against the earlier releases
------------------------------

The table sets the top's sign-off figures of the three releases side by
side.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``release_1_0``
     - ``release_1_1``
     - ``release_1_2``
   * - setup at SS, worst / endpoints / TNS
     - -32.6 ps / 33 / -219.8 ps
     - -43.3 ps / 283 / -3,917 ps
     - -83.5 ps / 53 / -784.6 ps
   * - hold at FF, worst / endpoints
     - -8.8 ps / 39 (SS -10.1 ps on 1)
     - -16.8 ps / 97 (TT -4.4 ps on 1)
     - -0.7 ps / 3 (SS and TT pass)
   * - slew pins over 0.32 ns at SS
     - 22
     - 19
     - 41
   * - port skew at SS, worst / registers over
     - 74.0 ps / not recorded
     - 72.7 ps / 965
     - 53.4 ps / 4
   * - core clock slew at TT
     - 89.0 ps
     - 86.8 ps
     - 67.6 ps (3 pins)
   * - flat timing, functional setup at SS / hold at FF
     - -48.8 ps / +1.0 ps
     - -66.5 ps / -16.8 ps
     - -74.2 ps / -4.5 ps
   * - IR drop / power
     - 1.71% / 419.8 mW
     - 1.74% / 431.7 mW
     - 1.75% / 437.5 mW

Release 1.2 is better than release 1.0 in hold, port skew and clock slew,
and worse in worst setup, slew pins and flat setup. All three come from
the ECO stage's wire buffers, which its session times without wire: the
credit net of slice 3 for setup and flat timing, and most of the slew
pins. No further ECO was made on this database in this run.

9 What was not run
------------------

- ``signoff run --release``, at either level, since the top is open.
- ``make slice-model-timing``.
- An ECO on the routed top to size the wire buffers on slice 3's credit
  net and the slew pins.
- The top's DRC ran on the windows that sign-off draws, not on the whole
  die.
- The first route's 3,760 markers are not checked, since sign-off reads
  the ECO stage's route.
- ``top_eco_6`` did not finish, so the ECO change was taken unmeasured.
