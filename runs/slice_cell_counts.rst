.. ===========================================================================
.. slice_cell_counts.rst  slice cell counts against CTX_PER_SLICE
.. ===========================================================================

Slice cell counts against CTX_PER_SLICE
=======================================

The slice (``rob_slice``) was synthesized once for each value of
``CTX_PER_SLICE`` in {4, 8, 16}, with the RTL of commit ``2ff46a3`` and the
flow settings of ``flow/slice/config.mk`` (slow corner, LVT first, empty
adder map, ``-noabc``, ``DFFHQx4`` not used). ``make slice-counts`` passes the
value to the top module of each run, so the repository's default is not
changed by it. The counts below are read from each run's ``synth_stat.txt``
by ``flow/slice/cell_count.py``.

1 Results
---------

The table gives the counts at synthesis, before the scan swap, placement and
repair. Cells include the nine SRAM macros. The second count leaves out the
buffers that ABC inserts, which placement removes and rebuilds.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 12 12 14

   * - CTX_PER_SLICE
     - Cells
     - Without buffers
     - Flops
     - Clock gates
     - Area (um²)
   * - 4
     - 33,673
     - 30,227
     - 7,237
     - 9
     - 16,900
   * - 8
     - 40,845
     - 35,647
     - 7,882
     - 9
     - 17,698
   * - 16
     - 53,918
     - 46,439
     - 9,171
     - 9
     - 19,196

Area includes the 12,800 um² of the macros.

2 Cause
-------

Every value is above the estimate of 23,000 cells, and 4 comes nearest it.
Most of the slice does not depend on ``CTX_PER_SLICE``. The ingress FIFO
alone holds 8 x 569 = 4,552 flops, and its 8:1 read multiplexer on 569 bits
adds about 5,800 ``OA211x2`` and 1,000 ``OA21x2`` cells. The egress register
and write stage add about 1,100 flops more. The context table, the seen and
ready bitmaps and the request count are what grow with the number of
contexts: by 645 flops and 7,172 cells from 4 to 8, and by 1,289 flops and
13,073 cells from 8 to 16.

3 Not checked
-------------

The counts are synthesis counts only. The placed count at
``CTX_PER_SLICE`` = 8 is given in the record of run ``slice_place_1``. The other two values were
not placed.
