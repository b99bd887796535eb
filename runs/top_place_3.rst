.. ===========================================================================
.. top_place_3.rst  top placement with chain ends at the scan pins
.. ===========================================================================

Top placement with chain ends at the scan pins
==============================================

This run repeated ``top_place_2`` with the chain order fixed: each of the
top's chains leaves the end of its strip nearest the scan pins and comes
back to it, and a new scan output buffer starts at its pin. The netlist and
the estimated slice views were those of ``top_place_2``, and only the
placement stage ran again.

1 Results
---------

The table compares the placed figures at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``top_place_2``
     - ``top_place_3``
   * - setup WNS
     - -610.7 ps
     - -117.8 ps
   * - setup TNS
     - -6,716 ps
     - -4,674 ps
   * - worst scan output (``scan_out[35]``)
     - -610.7 ps (``scan_out[33]``)
     - +73.5 ps
   * - hold WNS (ideal clocks)
     - +1.3 ps
     - +1.0 ps

The stages of the data flow keep their margin (ps):

.. code-block:: text

    stage 1 to west slices                      76.1
    stage 1 to stage 2                         348.0
    stage 2 to east slices                      91.3
    release arbiter                              5.5  host_ready -> u_release_arbiter.credit_q[1]
    grants to slices                            -0.6  u_release_arbiter.rel_grant[0] -> u_slice0/rel_grant
    edge 3-4 west egress to centre merge       229.1
    edge 4-5 centre merge to east merge        306.2
    edge 4-5 east egress to east merge         274.6
    edge 5-6 east merge to host port           369.2

The grant margin rests on the estimated 600 ps setup of ``rel_grant``.

2 Remaining paths
-----------------

Three paths of the RTL fail, none of them in a broadcast or merge stage.

``host_ready`` into the ``HOST_LINES`` counter fails by up to 117.8 ps,
as in ``top_place_1``.

``core_rst_n`` into the ready registers of both skid buffers fails by
70.8 ps. The pin stands at the south edge under the centre columns, and the
ready registers at the west edge. The port net alone takes 112 ps, and the
path then crosses about 400 um of spine:

.. code-block:: text

    455.0  455.0 v input external delay
    112.2  567.2 v core_rst_n (in)
    ...
     67.2  929.6 v _48474_/Y (AND2x4_ASAP7_75t_SL)
                   u_rp_skid.in_ready$_DFF_P_/D
    -70.8   slack (VIOLATED)

The repair skid buffer's head header passes the gather's 64-bit compare and
the ingress arbiter before it returns as the skid buffer's pop, in one
cycle and across about 300 um of the west strip (-56.9 ps, from
``u_rp_skid.out_data[302]`` to ``u_rp_skid.spare_valid_q``). The RTL commit
that moves the compare off the stage-1 select was not yet in this netlist.

3 Not checked
-------------

The ``scan_en`` net was left unbuffered with 10,547 loads, because the
flow's SDC held it by case analysis, so repair did not see it. The next run
leaves it free in the flow. Clock tree and routing were not run.
