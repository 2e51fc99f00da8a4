First synthesis and the choice of TAGS
======================================

The first synthesis of both levels ran at the slow corner (SS, 0.63 V,
100 C) with LVT, RVT and SLVT cells and the clock at 666.7 ps, on the RTL of
commit dc5f928 for the partition and the first complete top RTL. The
partition was synthesized alone with its twelve macros, and the top with the
partition as a black box. Both netlists were proved equal to their RTL.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - TAGS
     - Cells
     - Cells without buffers and ties
     - Flops
     - Clock gates
     - Area (um2)
     - Estimated slack (ps)
   * - mxs_port
     - 64
     - 35,331
     - 35,325
     - 8,237
     - 138
     - 8,153
     - +0.7
   * - mxs_port
     - 48
     - 28,712
     -
     -
     -
     -
     -
   * - mxs_port
     - 32
     - 23,639
     -
     -
     -
     -
     -
   * - erinome_mxs (own cells)
     - 64
     - 70,971
     - 70,826
     - 35,388
     - 188
     - 14,158
     - -11.5

The 48 and 32 rows come from a parameter override in a scratch build and
were not carried further.

Decision
--------

TAGS stays at 64, because 35,331 cells lie nearest the planned 33,000 per
partition. Going to 32 tags removes 33% of the cells, not the 38% that the
requirements estimate, and would halve the link round trip that holds full
rate.

The top has 70,971 cells of its own against the 35,000 of the requirements
and the 45,000 that the plan expected. Most of it is flops: 35,388, of which
the merge's staging buffers (8 ports x 8 flits x 320 bits) are 20,480. The
locked limits give the top a planned size of 70,000, so its size check holds.
No function was cut or padded to meet either estimate.

Worst paths
-----------

In the partition the worst estimated path runs from the reorder buffer's
read data register through the SEC-DED syndrome and correction into a skid
entry (+0.7 ps). At the top the worst path was a partition output into a top
port, whose timing came from the black box's guessed delays. The worst path
inside the top runs from the merge's staging fill count to the arbiter mask
(-5.3 ps with a 5% extra derate). Both are followed up at placement.
