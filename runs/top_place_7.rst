.. ===========================================================================
.. top_place_7.rst  placed trial of the registered release eligibility
.. ===========================================================================

Placed trial of the registered release eligibility
==================================================

The release arbiter with its eligibility register (design review, section
8) was placed in a working checkout before it was committed (``627851f``),
on the slices' views of ``top_route_2``, at four threads, in
``build/exp/arb_top``. Every grant register was moved 20 um from its slice
pin after global placement. The placed database then went through the
scripted clock tree of ``top_tree_1`` (``a0863b3``) and the repair of
``cts_post.tcl``. Slack is read at SS in the flow's two-corner session.

1 Grant registers beside the slices
-----------------------------------

The first placement moved the registers alone. Their QN inverter and the
buffers before the pin stayed where global placement had put them, near the
arbiter, so each grant ran out and back (slice 0's pin was driven from
x = 218 um, 96 um away).

.. code-block:: text

    grant to slice 0   -59.9  rel_grant[0] QN -> wire31876 (102.3 ps) -> _26412_ -> ... -> u_slice0/rel_grant
    grant to slice 4   -50.7

``grant_place.tcl`` now moves the cells between the register and the pin
with the register. The second placement, from the committed RTL, gave the
figures below.

.. code-block:: text

    flow  setup WNS      -0.5  TNS        -1.2  hold WNS     1.1
    requests to centre                               226.6  u_slice0/rel_request[1] -> u_release_arbiter.eligible_q[0]
      into grant register of slice 4                  21.1  u_release_arbiter.eligible_q[5] -> u_release_arbiter.rel_grant[4]
      grant to slice 4                                 2.4  u_release_arbiter.rel_grant[4] -> u_slice4/rel_grant

2 After the clock tree
----------------------

After the tree and its repair, the flow read -58.9 ps of setup (TNS -2,086
ps) and +5.9 ps of hold with 2,744 hold buffers. The grants into slices 0,
3, 4 and 6 missed by 30 to 34 ps and the pick into slice 4's grant register
by 6.8 ps. Slice 4's grant register was clocked at 816 ps (late) against
the slice pin's 472 ps, so the slice's registers, 270 ps below its pin,
led the grant register by about 70 ps with the derates. The pick ran
through small cells (BUFx2, OR4x1, AO21x1), because repair stops at zero
slack and the path had slack at placement.

.. code-block:: text

    GRANT slice 0 to pin    -32.8      GRANT slice 4 to pin    -33.2
    GRANT slice 3 to pin    -34.1      GRANT slice 6 to pin    -30.3
    u_release_arbiter.rel_grant[4]/D  required 1583.1  arrival 1590.0  slack -6.8

The other groups at this stage were the host port behind ``host_ready``
(-71.4 ps, 455 endpoints) and the ingress inputs into the skid registers
(-89.3 ps), each with hold buffers of about 200 ps at SS on its path.
The reference register of the port budgets and the capture registers read
about 110 ps later in this report session than in the one-corner clock
report, which sets the tree's clock-wire model (M5) as the tree stage does.
That difference and the hold buffers are followed up in ``top_corners_1``.

The grant registers then moved to taps of their own, two levels above the
other registers of their column (``5ee74d9``), which clocks them about 50
ps earlier. The tree and its repair were run again on the same placement.

.. code-block:: text

    GRANT slice 0 to pin   121.6      GRANT slice 4 to pin     5.5
    GRANT slice 3 to pin    -3.6      GRANT slice 5 to pin   -48.1
    GRANT slice 6 to pin   110.3      GRANT slice 7 to pin   109.3

The pick into every grant register met. Slice 5's grant ran through an
HB4xp67 of 160 ps at SS that hold repair had put there, since its register
now led the slice pin by more at FF. Whether sign-off, one corner at a
time, needs that cell was not checked here.

3 Figures
---------

The table compares the trial with the placement of ``top_route_2``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at SS
     - ``top_route_2`` placement
     - ``top_place_7``
   * - placed setup WNS / TNS
     - -153.2 / -611.9 ps
     - -0.5 / -1.2 ps
   * - pick into slice 4's grant register, placed
     - +96.4 ps
     - +21.1 ps
   * - slice 4's grant into the slice, placed
     - +7.7 ps
     - +2.4 ps
   * - after the tree, setup WNS / TNS
     - -216.3 / -45,564 ps (stock tree)
     - -58.9 / -2,086 ps (scripted tree)
   * - hold buffers after the tree
     - 8,732
     - 2,744

Global route of this trial was stopped, so the grants were not read with
routed parasitics here. Detailed route and sign-off were not run.
