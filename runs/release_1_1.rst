.. ===========================================================================
.. release_1_1.rst  release 1.1, make signoff from a clean checkout
.. ===========================================================================

Release 1.1
===========

Release 1.1 is the layout of three changes to release 1.0: the release
arbiter picks slices with a backlog first (design review, section 9), the
slice's shift mode is timed with ``scan_en`` free, and the top's static
crossing entry names bits 17 to 31 of each slice's ``eg_meta`` only. It was
made from a clean checkout on an empty build folder, by ``make
slice-base-views`` and then ``make signoff``. The slice is signed off. The
top is not: its sign-off reads ``SIGNOFF OPEN rob_top`` with slack, clocks
and electrical open, as ``signoff/pending`` lists them, and its timing is
worse than in release 1.0. ``signoff run --release`` was therefore not run
at either level.

1 Commit and run
----------------

The clone was made at ``b51fc1a`` (the shift constraints and the crossing
entry) and ``make slice-base-views`` started at 16:27 UTC on 24 December.
It was moved to ``2cab197`` (the arbiter) at 17:01, while the slice was in
detailed route, to ``f8f1e47`` at 17:25 and to ``462c6f6`` at 18:31, after
the slice's sign-off and before the top's. ``make signoff`` started at
17:28, when the slice's views before its ECO stage were written. The
commits after ``2cab197`` change the testbench's generated cases, the case
generator and a run record only, and the arbiter touches no file that the
slice's stages read: the slice's detailed route wrote the same database as
``release_1_0`` byte for byte (``5_2_route.odb`` sha1 ``5da9c29a3978``).
The slice's sign-off read the testbench of ``f8f1e47`` and the top's that
of ``462c6f6``. The release's commit is ``462c6f6``.

The table gives the end of each stage, from the stamps of the stages and
the sign-off folders.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Finished (UTC)
     - Minutes
   * - slice synthesis and floorplan
     - 16:29
     - 2
   * - slice placement and repair
     - 16:45
     - 16
   * - slice clock tree and global route
     - 16:56
     - 11
   * - slice detailed route (fourteen threads)
     - 17:22
     - 26
   * - slice final report and views before the ECO stage
     - 17:28
     - 6
   * - top synthesis and floorplan
     - 17:31
     - 3
   * - top placement and repair
     - 17:43
     - 12
   * - slice ECO stage and views (beside the top)
     - 17:49
     - 21
   * - top clock tree
     - 17:46
     - 3
   * - top global route
     - 18:02
     - 16
   * - slice sign-off, ``-j 4`` (beside the top's route)
     - 18:22
     - 33
   * - top detailed route, two iterations (fourteen threads)
     - 18:46
     - 44
   * - top final report
     - 18:48
     - 2
   * - top ECO stage (repair, route of every net, final report)
     - 20:05
     - 77
   * - top sign-off, ``-j 14``, beside the views and own checks
     - 20:56
     - 51

The run took 4 h 29 min from the first stage to the top's sign-off:
61 minutes of ``make slice-base-views`` and 3 h 28 min of ``make signoff``.
``make signoff`` exited with make's error 2, since the own checks fail on
flat timing (section 6).

2 Slice
-------

The slice's layout is that of ``release_1_0``, and its ECO stage made the
same repair (5 cells added, 3 resized, 18 nets routed, no marker left). Its
sign-off reads the shift constraints with ``scan_en`` free:

.. code-block:: text

    SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    func   setup SS +9.28 ps   hold FF +7.21 ps   (hold SS +30.59 ps)
    shift  setup SS +4231.9 ps hold FF +7.21 ps   (hold SS +30.59 ps)
    power 49.88 mW, IR drop 0.68%, clock skew 86.1 ps, port skew 38.7 ps

The gated registers' shift paths were counted by a probe on the slice's
final database and extraction at SS, once with the committed shift
constraints and once with the form before them, which held ``scan_en`` at 1
by case analysis. The probe (an OpenSTA script in ``openroad``, not
committed) read the database and SPEF, set ``::clock_tree_built``, read the
constraints, ran ``check_setup -unconstrained_endpoints`` and read the setup
slack of every ``SI`` pin:

.. code-block:: text

                                        scan_en held at 1    scan_en free
    unconstrained endpoints             7,154                0
    SI pins without a setup check       5,089 of 7,246       0 of 7,246
    u_fifo.g_entry[3].header[9] SI      no path              setup +9874.4 ps, hold +35.1 ps
    worst shift setup / hold at SS      +4238.9 / +30.9 ps   +4230.1 / +30.6 ps

The 5,089 untimed ``SI`` pins are the scan flops behind the nine clock
gates (569 behind each FIFO entry's gate, 537 behind the write stage's).
The slice's CI check (``make slice-ci``) reads both modes' constraints as
sign-off does and found no unconstrained endpoint in either.

3 Release arbiter in the placed top
-----------------------------------

``make top-place-report`` read the placed top (ideal clocks, placement
parasitics, worst of SS and FF) after the run's placement. The pick now
starts at ``backlog_q`` or ``eligible_q`` and passes one more multiplexer.
The grant registers of the far west slices keep their margin:

.. code-block:: text

    requests to centre                  200.6  u_slice4/rel_request[0] -> u_release_arbiter.eligible_q[4]
    into grant register of slice 0      117.0  u_release_arbiter.backlog_q[2] -> rel_grant[0]
    into grant register of slice 1      298.0
    into grant register of slice 4       52.5  u_release_arbiter.backlog_q[2] -> rel_grant[4]
    into grant register of slice 5      227.6
    top, setup WNS / TNS                 -2.5 / -2.5 ps, hold +1.1 ps

``top_place_7`` read +21.1 ps into slice 4's grant register with the arbiter
before the change.

4 Top, first route and ECO stage
--------------------------------

The top's global route ended with no overflow (20.2% of the resource used,
M7 3.7%), and after the stage's repair at -70.8 ps of setup (TNS -1,156.5
ps) and +8.3 ps of hold under its estimate, against -86.5 ps and -2.2 ps
in ``release_1_0``. The first detailed route stopped after two iterations
with 3,554 markers (43 minutes). The ECO stage read the following on it:

.. code-block:: text

                                 release_1_0                    release_1_1
    routed, before the ECO       -42.9 / -26.3, TNS -2525.0     -60.1 / -34.4, TNS -5364.0
      setup / hold endpoints     206 / 328                      419 / 679
      slew violations            272                            259
    ECO repair                   739 cells, 405 hold cells      890 cells, 551 hold cells, 206 resized
    ECO session after repair     +0.6 / -12.9, 71 slew          -15.6 / -19.6, TNS -243.3, 70 slew
    ECO route of every net       61 min, 0 markers              0 markers after 7 iterations
    ECO final report             -32.64 / -13.07, 22 slew pins  -51.29 / -17.08, TNS -6724.9, 19 slew pins

Setup is at SS and hold at FF, in ps. The route of every net went
through 26,668, 3,564, 2,496, 96, 17, 17 and 0 markers. The final report
counts 422 setup and 62 hold endpoints. Its worst setup path is the repair
skid's input ``rp_data[19]`` into ``u_rp_skid.out_data[19]``, through three
of the ECO stage's hold cells, and its worst hold path lies inside the
repair skid (``spare_data_q[273]`` to ``out_data[273]``, -17.1 ps). The
changed arbiter moved the top's placement, and the first route left more
setup and twice the hold endpoints to the ECO stage, whose hold cells on
the skid inputs then cost setup. This was not traced further in this
run.

5 Top sign-off
--------------

``signoff run signoff/rob_top.toml --record -j 14`` read the ECO stage's
results:

.. code-block:: text

    SIGNOFF OPEN rob_top (not signed off): 26 passed; open: slack, clocks, electrical
    PASS  drc (722 of 3,608 windows), lvs, ir (1.74%), power (431.7 mW at TT on the workload), goals (die 358,168 um2)
    PASS  crossings    8 of 8 items passed
    fail setup/func/SS: -0.043321 ns, rp_data[19] to u_rp_skid.out_data[19]; 283 of 26041 endpoints miss, by 3.917 ns in all
    fail hold/func/FF: -0.01683 ns, u_rp_skid.spare_data_q[273] to u_rp_skid.out_data[273]; 97 of 26039 endpoints miss, by 0.4533 ns in all
    fail hold/func/TT: -0.004402 ns, the same path; 1 endpoint
    fail slew/func/SS: 19 pins over; worst input617/A 0.4675 ns, wire25108/A 0.4562 ns (12 pins at TT and FF)
    fail port_skew/func/SS/core_clk: 0.072727 ns (at most 0.04545), u_rp_skid.out_data[264] at 0.5896, mean 0.5169; 965 of 2439 port registers over
    fail slew/func/TT: 86.843 ps (at most 60), u_rp_skid.out_data[264]/CLK; 5 of 10526 pins over

Shift mode misses hold on the same endpoints as the functional mode and
passes setup (+259.2 ps at SS). The crossings check passes with the static
entry narrowed to ``u_slice*.eg_meta[17]`` to ``[31]``. The worst setup
paths are all the repair skid's input ports:

.. code-block:: text

    -43.3  rp_data[19]   -> u_rp_skid.out_data[19]
    -43.2  rp_data[59]   -> u_rp_skid.out_data[59]
    -42.4  rp_data[207]  -> u_rp_skid.spare_data_q[207]
    -39.9  rp_data[10]   -> u_rp_skid.out_data[10]
    -38.8  rp_data[31]   -> u_rp_skid.out_data[31]

Against ``release_1_0``, setup misses on 283 endpoints against 33, by
-43.3 ps against -32.6 ps, and hold at FF on 97 against 39, by -16.8 ps
against -8.8 ps. The centre stage's broadcast into slices 7 and 3, the
worst class there, is not among the five worst. The slew misses fall from
22 pins to 19, port skew from 74.0 to 72.7 ps and the core clock's slew
from 89.0 to 86.8 ps. ``runs/signoff.csv`` holds this run's figures for
both levels.

6 Own checks
------------

The own checks ran beside the top's sign-off on the ECO stage's results:

.. code-block:: text

    slvt_share: PASS 4.2% (slice), 14.0% (top) within 35%
    xcheck: 0 unknown cycles (rob_slice 1,000 core cycles; rob_top 3,300 core and 292 ring cycles)
    scan_flush: PASS 4 chains in rob_slice, 36 chains in rob_top
    flat_timing: FAIL flat_func_ss   setup -66.5 ps, TNS -15,416.5 ps, hold +10.0 ps
    flat_timing: FAIL flat_func_ff   setup +114.0 ps, hold -16.8 ps
    flat_timing: PASS flat_shift_ss  setup +259.2 ps, hold +10.0 ps
    flat_timing: FAIL flat_shift_ff  setup +578.8 ps, hold -16.8 ps
    arbiter-equiv: PASS, the proof passed and every mutant failed as expected
    check_withdrawn: PASS (12 files)      run afterwards with make check-withdrawn

Flat timing fails functional setup at SS on ``rp_data[19]`` into the
repair skid, the path that sign-off reads worst, and hold at FF by the
same 16.8 ps as sign-off. Through the slices' pins the worst setup at SS
is -14.6 ps on ingress and -14.4 ps on the register bus, and release,
egress, reset and scan pass. ``make check-withdrawn`` was run on this build afterwards and passed on
its 12 files. ``make slice-model-timing`` was not run.

7 What was not run
------------------

- ``signoff run --release``, at either level, since the top is open.
- ``make slice-model-timing``.
- The top's DRC ran on the windows that sign-off draws, not on the whole
  die.
- The first route's 3,554 markers are not checked, since sign-off reads
  the ECO stage's route.
- The slice's sign-off read the latency run's backlog-first phase on
  slice 1 only (``f8f1e47``). Its bench and mutant checks on the phase for
  every slice (``f68addf``) ran in CI only.
