.. ===========================================================================
.. release_1_0.rst  release 1.0, make signoff from a clean checkout
.. ===========================================================================

Release 1.0
===========

Release 1.0 is one invocation of ``make signoff`` from a clean checkout on
an empty build folder. It made both levels from the RTL to GDS, their ECO
stages, the hand-off views, both sign-off runs and the own checks. The
slice is signed off. The top is not: its sign-off reads ``SIGNOFF OPEN
rob_top`` with slack, clocks and electrical open, as ``signoff/pending``
lists them. ``signoff run --release`` was therefore not run at either
level.

1 Commit and run
----------------

The clone was made at ``668b4e3`` and ``make signoff`` started at 19:33
UTC on 23 December. At 19:45, while the slice was in synthesis, the clone
was moved to ``d0124f6``, which changes only the Detailed route section
of the top's configuration (the first route stops after two iterations,
section 3). ``make signoff`` runs each step as a make of its own, so every
stage of the top read ``d0124f6``, and the slice's stages read files that
are equal in both commits. Every stage key of both levels, computed again
at ``d0124f6`` after the run, equals the key that the run built under. The
release's commit is ``d0124f6``. The later commits change documents and
comments only. One of them is a comment in the Detailed route section of
the top's configuration, which the route stage's key hashes, so a build at
a later commit routes the top again from its global route.

The run ended at 00:01 on 24 December with the top's sign-off. The
table gives the end of each stage, from the stamps of the stages and the
sign-off folders, and its wall time.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Stage
     - Finished (UTC)
     - Minutes
   * - slice synthesis and floorplan
     - 19:35
     - 3
   * - slice placement and repair
     - 19:52
     - 17
   * - slice clock tree
     - 19:55
     - 3
   * - slice global route
     - 20:04
     - 9
   * - slice detailed route (fourteen threads)
     - 20:28
     - 24
   * - slice final report and views before the ECO
     - 20:35
     - 7
   * - top synthesis and floorplan
     - 20:37
     - 2
   * - slice ECO stage (beside the top's placement)
     - 20:47
     - 12
   * - top placement and repair
     - 20:47
     - 10
   * - slice final views
     - 20:53
     - 6
   * - top clock tree
     - 20:51
     - 4
   * - top global route
     - 21:14
     - 23
   * - slice sign-off, ``-j 4`` (beside the top's route)
     - 21:26
     - 33
   * - top detailed route, two iterations (fourteen threads)
     - 21:58
     - 44
   * - top final report
     - 22:00
     - 2
   * - top ECO stage (repair 3, route of every net 61, final report 9)
     - 23:15
     - 74
   * - top views (beside the sign-off)
     - 23:18
     - 3
   * - own checks (beside the sign-off)
     - 23:43
     - 28
   * - top sign-off, ``-j 14``
     - 00:01
     - 46

The whole invocation took 4 h 28 min (``Elapsed (wall clock) time
4:28:28``, peak 25.8 GB), within the goal of five hours. It exited with
make's error 2, since the own checks fail on flat timing (section 5). On
the machine of ``make_signoff_3`` the same stages had taken about nine
hours, and the slice's detailed route, which wrote the same database byte
for byte (``5_2_route.odb`` sha1 ``5da9c29a3978``), took 24 minutes here
against 58 there at the same fourteen threads. Most of the gain is the
machine. The top's first route is the flow's own gain (section 3).

2 Slice
-------

The slice's flow, ECO stage and sign-off gave the figures of
``slice_signoff_3``:

.. code-block:: text

    SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.009279 hold_slack_ns=0.007209 die_area_um2=33486 power_mw=49.012 synth_cells=34006

The slice's ECO stage added four hold cells and one slew buffer and
resized three cells (5 cells added, 3 resized, 18 nets to route), as in
``slice_eco_4``.

3 Top, first route and ECO stage
--------------------------------

The top's global route reads as that of ``top_split_1b``: -86.5 ps of
setup (TNS -970.3 ps) and -2.2 ps of hold after the stage's repair, under
its estimate. The first
detailed route serves only the extraction that the ECO stage repairs on,
since the ECO stage routes every net again from the guides. It now stops
after two iterations (``DETAILED_ROUTE_END_ITERATION`` = 1, counted from
zero), with 3,321 markers left, and took 44 minutes, the first 12 of them
beside the slice's sign-off. The ECO stage read the following on that
route, against the full route of ``top_split_2`` on the same global route:

.. code-block:: text

                                 top_split_2 (six iterations)   release_1_0 (two)
    routed, before the ECO       -45.1 / -24.1, TNS -2078.7     -42.9 / -26.3, TNS -2525.0
      setup / hold endpoints     203 / 296                      206 / 328
      slew violations            234                            272
    ECO repair                   700 cells, 369 hold cells      739 cells, 405 hold cells
    ECO session after repair     +1.6 / -12.3, 68 slew          +0.6 / -12.9, 71 slew
    ECO route of every net       about 100 min, 0 markers       61 min, 0 after 6 iterations
    ECO final report             -24.42 / -6.87, 14 slew pins   -32.64 / -13.07, TNS -200.1, 22 slew pins

Setup is at SS and hold at FF, in ps. The route of every net in the ECO
stage went through 25,237, 3,571, 2,362, 128, 4 and 0 markers.

4 Top sign-off
--------------

``signoff run signoff/rob_top.toml --record -j 14`` took 46 minutes
(23:15 to 00:01), beside the views and the own checks:

.. code-block:: text

    SIGNOFF OPEN rob_top (not signed off): 26 passed; open: slack, clocks, electrical
    PASS  drc          3 of 3 items passed, 2774 s
            note: the deck ran on 722 of the die's 3608 windows; --seed draws others
    PASS  lvs, ir (1.71% on VSS, at most 2%), power (419.8 mW at TT on the workload), goals (die 358,168 um2)
    fail setup/func/SS: -0.032639 ns, u_stage_centre.out_valid[3] to u_slice7/in_valid; 33 of 26001 endpoints miss, by 0.2198 ns in all
    fail hold/func/FF: -0.008778 ns, rp_data[240] to u_rp_skid.spare_data_q[240]; 39 of 25999 endpoints miss, by 0.142 ns in all
    fail hold/func/SS: -0.01007 ns, rp_data[0] to u_rp_skid.spare_data_q[0]; 1 of 25999 endpoints miss
    fail slew/func/SS: 22 pins over; worst wire39645/A 0.4858 ns, u_release_arbiter.rel_grant[4]/D 0.4065 ns
    fail port_skew/func/SS/core_clk: 0.07403 ns (at most 0.04545), u_mc_skid.spare_data_q[550] at 0.5872, mean 0.5132; 1050 of 2438 port registers over
    fail slew/func/TT: 88.998 ps (at most 60), u_rp_skid.out_data[237]/CLK; 2 of 10506 pins over

Shift mode fails hold on the same endpoints as the functional mode and
passes setup.

Against ``top_split_2`` setup misses on 33 endpoints against 116, by
-32.6 ps against -29.5 ps, and its worst path is now a slice input behind
the centre stage rather than a skid port. The worst setup paths in
sign-off's report at SS:

.. code-block:: text

    -32.6  u_stage_centre.out_valid[3]  -> u_slice7/in_valid
    -16.1  rp_data[224]                 -> u_rp_skid.spare_data_q[224]
    -16.0  u_merge_centre.out_data[41]  -> u_merge_east.out_data[41]
    -12.9  u_stage_centre.out_data[388] -> u_slice7
    -12.7  u_stage_centre.out_data[180] -> u_slice3

On the worst, three BUFx12f stages carry ``in_valid`` to slice 7, and the
last wire (33.2 fF) brings it to the pin with 191 ps of slew, for which
the slice's model asks 269 ps of setup. The launching register's clock
arrives at 564.5 ps and the slice's clock pin at 264.2 ps, since the
slice's own insertion lies inside its model. Hold at FF misses on 39
endpoints against 18, by -8.8 ps against -8.3 ps, on the repair skid's
input ports. The slew misses rise from 14 pins to 22 at SS, with the same
worst pin (``wire39645/A`` at 0.486 ns). Port skew reads 74.0 ps at SS on
1,050 of 2,438 port registers against 66.4 ps on 693, and the core clock's
slew 89.0 ps at TT against 90.9 ps. ``runs/signoff.csv`` holds this run's
figures for both levels.

5 Own checks
------------

The own checks ran beside the top's sign-off on the ECO stage's results:

.. code-block:: text

    slvt_share: PASS 11.2% within 35%
    xcheck: 0 unknown cycles (rob_slice 1,000 core cycles; rob_top 3,300 core and 292 ring cycles)
    scan_flush: PASS 36 chains in rob_top
    flat_timing: FAIL flat_func_ss: setup     -48.8 ps, TNS -8,188.8 ps, hold +1.0 ps
    flat_timing: PASS flat_func_ff            setup +136.2 ps, hold +1.0 ps
    flat_timing: PASS flat_shift_ss           setup +7.4 ps, hold +1.0 ps
    flat_timing: PASS flat_shift_ff           setup +299.6 ps, hold +1.0 ps
    arbiter-equiv: PASS, the proof passed and the short east window failed as expected
    check_withdrawn: PASS (12 files)      run afterwards with make check-withdrawn

Flat timing fails functional setup at SS by 48.8 ps (-52.7 ps in
``top_split_2``), on the repair skid's input port ``rp_data[224]`` into
``u_rp_skid.spare_data_q[224]``, then ``u_host_port.out_line_q[278]``
(-45.3 ps), ``u_mc_skid.spare_data_q[376]`` (-41.0 ps) and a clock gate
enable in slice 7's FIFO (-39.9 ps). Flat hold passes in both modes, where
``top_split_2`` missed by 3.2 ps.

``make slice-model-timing FLAT_MODES=func`` then timed the same top
through the slice's model (1.5 minutes, after the own checks). The worst
slack through the slices' pins by interface, setup at SS and hold at FF,
in ps:

.. code-block:: text

    interface     flat, top_split_2   flat, release_1_0   model, release_1_0
    ingress       -22.9 / +48.4       -39.9 / +48.3       -32.6 / +56.3
    release       -29.9 / +1.0        -24.4 / +1.0        +10.4 / +12.1
    egress        +9.2 / +47.5        +3.4 / +48.4        -6.5 / +63.5
    registers     -3.1 / +57.2        -24.2 / +57.8       -11.5 / +65.5
    reset         +84.0 / +127.5      +78.3 / +130.3      +90.5 / +127.1
    scan          +63.2 / +97.7       +67.0 / +100.0      +112.4 / +85.7

The model's setup is optimistic by 7 to 45 ps (release 34.8 ps, scan
45.4 ps) and 9.9 ps pessimistic on egress. Its hold is optimistic by 8 to
15 ps on ingress, release, egress and registers, and pessimistic by 3.2 and
14.3 ps on reset and scan. It reads 28 slice inputs over 320 ps at SS,
worst 1,081.0 ps at ``u_slice7/in_hdr[4]``, as in ``top_split_2``. A
probe script on the same inputs, not committed, listed them: all 28 are
``in_hdr[0]`` to ``in_hdr[6]`` of slices 2, 3, 6 and 7. The slice's
netlist reads none of these seven bits, and the model gives them 0 fF and
no ``max_transition``, so their slew reaches no cell.

6 Views
-------

``make views`` ran within ``make signoff``: the slice's views (func and
shift, SS, TT and FF, each written in a session of its own) before the
slice's sign-off, and the top's (SS, TT and FF) beside the top's sign-off.
The top's GDS holds the eight slices, with the shapes and instances of the
slice's own GDS (424,780 shapes and 595,149 instances).

7 What was not run
------------------

- ``signoff run --release``, at either level, since the top is open.
- ``make slice-model-timing`` and ``make check-withdrawn`` are not part of
  ``make signoff``. Both were run once on this build afterwards, the first
  in functional mode only.
- The top's DRC ran on 722 of the die's 3,608 windows, as sign-off draws
  them. The other windows were not checked in this run.
- The first route's own final report leaves out the flow's metrics and
  drop analysis (``schedule_1``). Its 3,321 markers are not checked, since
  sign-off reads the ECO stage's route.
- Only the worst setup path above was traced. The hold misses and the
  port skew are on the ingress skids, as in ``top_split_2``, and were not
  traced again.
