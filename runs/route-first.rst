First routed runs of both levels
================================

The first runs through the clock tree, global and detailed routing, the
routed repair and extraction were made on the outline of the trial placement
(partition 76 x 200.6 um, die 740 x 296 um, commit 909df44). Both levels
routed with no router violation. The partition met timing, but it ended at
68% utilization, and the top missed setup by 205 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report, SS setup, FF hold)
     - Partition, 76 x 200.6 um
     - Top, 740 x 296 um
   * - setup WNS / TNS (ps)
     - +5.3 / 0
     - -204.8 / -90,083
   * - hold WNS (ps)
     - +9.9
     - -17.7
   * - router violations
     - 0
     - 0
   * - utilization
     - 68%
     - 67%
   * - timing repair buffers
     - 11,081
     - 78,251

Sign-off's slack and electrical checks passed on that partition (setup
+11.6 ps, hold +8.7 ps). The partition had grown by 933 um2 from placement to
the end, mostly hold buffers at the macro inputs (717 um2) and the clock tree
(131 um2), against 340 um2 that the floorplan allowed.

Outline grown
-------------

The partition was grown to 76 x 214 um and the die to 740 x 310 um (commit
a69e72a), and the floorplan check now reads the routed partition's
utilization. The same flow then gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 76 x 214 um
     - Top, 740 x 310 um
   * - setup WNS / TNS (ps)
     - +25.1 / 0
     - -51.5 / -3,756
   * - hold WNS (ps)
     - +10.9
     - -17.8
   * - utilization (routed)
     - 62.4%
     - 67%
   * - SLVT share
     - 19.8%
     - 14.4%

Sign-off's LVS check failed on this partition with 361 wells that reached no
tap ("n-wells reach no tap (fill every row)"). The fillers had left the hold
strips beside the macro pin edges empty, because those strips are partial
placement blockages, and the strips cut each row into a tapped and an
untapped part. The partial blockages are now lifted before the rows are
filled (commit c0a0c03).

The top's clock tree is the open problem. The top balances its registers
against the partitions' insertion delay, and the partitions' clock pins get
delay buffers until the hold window at their link ports is centered. The
stations' registers are clocked at 334 ps, while the partition clock pins are
reached at up to 795 ps, so every partition port path carries hundreds of
picoseconds of skew.

Flat timing and the budget table
--------------------------------

Flat timing of both routed levels (``make flat-timing``) agreed with the
top's own report within 1 ps at SS (setup -50.5 ps, hold -17.8 ps) and gave
-14.5 ps of hold at FF. The budget table (``make budget-table``) held 24,968
negative entries of 42,528. The worst were the response outputs (setup
margin -261 ps on ``up_rsp_flit``) and the link ports (hold margin -62 ps on
``dn_rsp_valid``), which is the skew between partition and top registers, not
the wires. The scan shift (``make scan-shift``) passed on both routed
netlists, all 4 partition chains and 40 chain segments at the top.

At the RTL freeze
-----------------

The levels of commit 6089e09, with the hold strips filled and the two last
RTL changes in, were routed with the same flow. Both were clean in the
router's check, and sign-off's LVS passed on the partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup WNS / TNS at SS (ps)
     - +32.7 / 0
     - -75.4 / -19,681
   * - hold WNS at FF (ps)
     - +11.4
     - -8.2
   * - clock latency at the registers, SS (ps)
     - 652 to 788 in the eight copies
     - 698 to 776
   * - SLVT share
     - 17.8%
     - 11.1%

Flat timing gave the same setup and hold misses as the top's own report, and
the budget table had 26,988 negative entries of 42,528 (worst setup margin
-228 ps on ``up_rsp_flit`` in func mode, worst hold margin -88 ps on the link
ports). The partition copies' registers are clocked 12 to 70 ps ahead of the
top's mean at SS. Both routed netlists were proved equal to the RTL with
``scan_en`` held low.
