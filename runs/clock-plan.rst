Clock plan, port budgets and shift hold
=======================================

The layouts of commit 99ec34a clocked the top's registers 658 to 703 ps
after ``clk`` at SS, and the partitions' registers through an RVT tree of
about 332 ps behind a chain of delay buffers. The chain grew one buffer at a
time until the link ports' setup and hold slacks balanced, on the estimated
wires of the tree stage and again on the global routes. Its result followed
the slacks of the moment, and two builds that differed only by some hold
buffers gave the partitions 130 ps of clock delay apart (run record "Trial
of an SLVT clock tree and a shift hold pass").

Two budget-table entries
------------------------

The two worst entries of the budget table of commit 99ec34a were read path
by path in a flat timing session at SS on that commit's routed netlists and
parasitics.

``u_port5/up_rsp_valid``, setup, margin -117.8 ps (flat slack 129.7 ps,
partition alone 247.5 ps against the 160 ps output budget):

.. code-block:: text

   366.9 ^ u_port5_clock_delay69792/Y (BUFx2_ASAP7_75t_R)     four delay buffers, 137 ps
   697.9 ^ u_port5/u_reorder.up_rsp_valid$_SDFF_PP0_/CLK
   891.2 ^ u_port5/output7021/Y (BUFx2_ASAP7_75t_R)           partition pin
   971.3 ^ _108684_/Y (AND2x2_ASAP7_75t_R)
  1102.8 ^ g_station[5].u_station.response_valid$_DFF_P_/D     after hold75864, hold75865, hold96365
  1257.2 ^ g_station[5].u_station.response_valid$_DFF_P_/CLK  (590.5 ps in the launch cycle)
    14.0   clock reconvergence pessimism
   -18.8   library setup time

The clock offset exceeds its line most: the partition's register is clocked
107 ps after the station register that captures it, where the derivation
allowed the station 30 ps against the mean. The top's cells take 212 ps
against the two repeaters' 116 ps, and 131 ps of it are three hold buffers
at the station register, for which the derivation has no line. The station
register's setup is 19 ps against 12 ps.

``u_port7/dn_req_flit[312]``, hold, margin -77.6 ps (flat slack 56.2 ps,
partition alone 133.8 ps against a minimum of 0 and the repair's extra
30 ps):

.. code-block:: text

   306.9 ^ u_port7/clkbuf_0_clk/Y                     after one delay buffer
   545.8 ^ u_port7/dn_req_flit[312]$_DFF_P_/CLK
   724.0 v dn_req_flit[2552] (out)                    QN 80.9, INV 32.3, BUFx4 62.9, wire 2.0
   673.8 ^ u_merge.g_port[2].u_staging.g_slot[5].data[246]$_DFF_P_/CLK   reference pin
     8.0   clock uncertainty
   -14.0   clock reconvergence pessimism

Here the partition's register is clocked 128 ps before the top's reference
register, against the 0 ps that the hold budget counts from. The derate adds
the rest: the launch clock is derated early over 546 ps and the reference
late over 674 ps, and only the 74 ps of the root are shared (14 ps of
pessimism removed). The partition's data path and wire (178 ps) are within
the budget.

Both entries therefore come from the clock: the partitions' registers stood
far from the top's, and the budgets counted neither an offset between the
levels nor the derate on the clock paths that they do not share.

Changes
-------

- The specification has a clock tree plan (section Clocks, resets and
  modes). Both trees take SLVT buffers.
- Each partition's timing view writes its mean register arrival at each
  corner, read at the 50 ps edge that the top's chain gives at the clock
  pin. The top sets each partition's chain from the offset between those
  registers and its own mean register arrival: after the tree, on the global
  routes, and on the extracted wires in the routed repair, where each chain
  buffer's threshold is then trimmed without routing. A chain in place gives
  its own mean buffer delay as the step, because its last buffer drives the
  wire to the pin.
- The partition's budgets carry the clock plan's 30 ps (specification,
  Budgets and timing). The link ports' hold budgets replace the repair's
  private 30 ps margin, so the partition's own slack shows them.
- The routed repair also repairs hold in the shift mode.
- The top's core grid keeps 2.7 um clear of each partition's north edge. On
  the shrunk outline an M8 strap fell just above the partitions' north pins,
  and the core's stacks there left 1,036 router violations.

Results
-------

Each build ran ``make route THREADS=6`` (the last at 4 threads) from a clean
stage folder on the commit named, then ``make flat-timing budget-table``.
Commit 30a0854 has the SLVT trees, the one-step chains and the grid halo,
22b87ec adds the shift pass, 74b09cb the budgets and the 50 ps edge, and
9710237 the chains set from their own delay and trimmed after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 99ec34a
     - 22b87ec
     - 74b09cb
     - 9710237
   * - Top's mean register arrival, SS and FF (ps)
     - 677 and 402
     - not kept
     - 462 and 317
     - 462 and 317
   * - Partition insertion from its pin, SS (ps)
     - 332
     - 238
     - 239
     - 240
   * - Largest partition offset after routing, SS and FF (ps)
     - 23 and 13
     - 47 and 15
     - 26 and 21
     - 14 and 8
   * - Flat func setup at SS (ps)
     - -18.4
     - -13.9
     - 0.0
     - -6.5
   * - Flat func hold at SS and FF (ps)
     - +16.2 and -0.5
     - +21.6 and +5.4
     - +21.3 and +6.2
     - +21.3 and +6.2
   * - Flat shift hold at SS and FF (ps)
     - +6.6 and -18.5
     - +21.6 and +5.4
     - +21.3 and +6.2
     - +21.3 and +6.2
   * - Negative budget-table entries of 42,528
     - 30,348
     - 20,412
     - 6,564
     - 6,296
   * - Top and partition cells
     - 134,299 and 49,240
     - 127,663 and 49,150
     - 129,736 and 49,087
     - 129,710 and 49,087

The offsets of the last column come from flat timing's late arrivals; the
routed repair's own reading on the extracted wires put them within 14.4 ps
at SS and 6.5 ps at FF. The flat func setup miss of commit 9710237 is at the
top's ``up_ready`` output, whose output delay the flat session counts from
a register near the mean of both levels' registers, here a gated register of
``u_port1`` clocked about 45 ps before the top's mean. The top alone, which
counts it from its own registers, meets it.

What is left
------------

- 6,296 budget-table entries are negative on commit 9710237, mostly hold at
  the link outputs and ``up_rsp_flit`` of the partitions that stand early
  (up to -17.5 ps) and setup at ``up_req_flit`` (up to -30.4 ps). The top has
  no port buffers yet, so the link ports' 20 ps line is unused here.
- The chain step is coarse: one ``BUFx2`` is 25 to 50 ps at SS, and the trim
  only makes a chain faster, so a partition left early by the step cannot be
  trimmed.
- The partitions' registers follow the top's estimate of the trunk wires
  until the routed repair, which moves them by up to 50 ps at SS.
