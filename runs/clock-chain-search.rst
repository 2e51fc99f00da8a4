Partition clock chains searched in flat timing
==============================================

The layouts of the uplink arbiter mend (commit a99a238) made the clock tree
plan and the budget table worse than those of commit 7ee6b7f. This record
gives the causes found on those layouts, the changes to the top's flow and
the figures of the new layout. Every figure names its commit; the layouts
of commit 7ee6b7f were rebuilt with ``make route THREADS=8`` on that commit,
which gave the same budget table (2,659 negative entries) as the run record
"Uplink arbiter pairing" states.

Causes
------

The top's tree builder made a longer tree for the new netlist: its
registers' mean arrival rose from 435 to 479 ps at SS and from 295 to
331 ps at FF. Each partition's clock pin then needed more delay, and the
chains grew to one to three ``BUFx2`` buffers. A ``BUFx2`` slows about 2.1
times as much from FF to SS as the tree does (39.2 and 18.5 ps, RVT), while
the tree and the partition's own tree slow about 1.45 and 1.55 times. So
each buffer moved the partition later at SS than at FF: on commit a99a238
the gap between the SS and the FF offset was 18 to 26 ps, and the plan's
15 and 10 ps leave room for 25.

The chains were also set from the partition's timing view, which gives the
registers midway between early and late at a 50 ps edge at the pin. Flat
timing measures the late arrivals with the real edge. On commit a99a238 it
read the partitions 0.6 ps later at SS and 3.6 ps earlier at FF than the
routed repair did, so the repair's trim left ``u_port2`` at -11.2 ps at FF
while it read -7.3 ps.

``scan_in`` of ``u_port7`` missed its budget by 180.2 ps because its wire
from the west scan port crosses the die through twelve repeaters that the
repair sized for slew alone (``BUFx2`` RVT, 1,159 ps at SS), not because
of hold buffers.

The budget table's flat sessions took the budgets' reference register from
every register of both levels. On several builds that register lay inside a
partition copy (``u_port0`` and ``u_port4`` in the FF sessions of commits
7ee6b7f and a99a238, other copies on the trial layouts of this record),
where its clock path is shared with that copy's ports. The copy's entries
then gained the removed pessimism, and the others kept theirs, so the
count moved by a thousand entries between builds of similar timing. The
top's constraints, as sign-off reads them with the partitions' views, take
a register of the top.

Changes
-------

- The top's tree takes leaf clusters of at most 32 registers. On the tree's
  estimates the top's registers came 7 ps earlier at SS and 10 ps at FF, and
  the partitions' pins late enough that their chains need one or two
  buffers.
- On the routed top, flat sessions of both levels (one corner each) time
  every threshold of each chain buffer, every size of the last one from
  ``BUFx2`` to ``BUFx6f``, and a buffer more or fewer ahead of the last one
  (``flow/chain_search.tcl``). The first plan keeps each partition within
  the clock tree plan and at least 7 ps late at SS, where the link inputs
  meet setup at the top. A routed ECO builds it and gives each repeater on
  the long wires to and from the partitions' scan ports (six repeaters or
  more) a ``BUFx4f`` SLVT (``flow/plan_eco.tcl``).
- On that ECO's routed wires a budget table is made, and a second search and
  ECO pick, within the same limits, the chains that leave the fewest
  negative entries, moving each entry by the offset change. A third search
  trims the thresholds on the final wires (``flow/chain_trim.tcl``).
- The routed repair no longer trims the chains from the views; its trim is
  kept out of the build in ``flow/retired/view_chain_trim.tcl``.
- Flat timing takes the budgets' reference register that the routed top
  resolves alone (``final_reference.txt``), for both the check and the
  budget table, and fails without it.
- The flow reports the offsets against the plan's limits at each corner,
  15 ps at SS and 10 ps at FF, where it compared both with 15 ps.

Trials
------

Three top layouts of this work were judged with flat timing and the budget
table before the flow above was settled; none of them is kept:

- chains chosen by the plan's limits alone on the old tree: ``u_port4`` came
  out 18.5 ps late at SS, 6 ps off the search's reading, because a routed
  buffer's wire differed from the search's estimate. The trim on the routed
  wires was added for that.
- leaf clusters of 32 and chains by the plan's limits alone: every partition
  within 8.4 ps at SS and 2.3 ps at FF, but the link inputs of ``u_port5``
  and ``u_port7``, whose registers stood 1 to 3 ps before the top's mean,
  missed setup at the top by up to 7.3 ps, since the port buffer and the
  wire leave nothing to spare there. The floor of 7 ps at SS was added for
  that.
- leaf clusters of 40 um diameter instead: flat setup -1.3 ps.

Results
-------

``make route THREADS=8`` on commit 8445b5e, then ``make flat-timing
budget-table scan-shift equivalence-final targets``. The partition's layout
is the same as on commit 50e2b34. The budget table is given both as the
check counts now, from the top's reference register, and as it counted
before, from a register of either level, which the scripts of commit
d2f67d6 give (run on the same layouts).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - 7ee6b7f
     - a99a238
     - 8445b5e
   * - top's mean register arrival, SS / FF (ps)
     - 435 / 295
     - 479 / 331
     - 472 / 322
   * - partitions against the top's mean, SS (plan 15 ps)
     - -10.1 to +15.9
     - +10.6 to +16.0
     - +7.9 to +11.7
   * - partitions against the top's mean, FF (plan 10 ps)
     - -6.2 to +4.7
     - -11.2 to -6.1
     - -3.6 to +7.1
   * - negative budget entries, from the top's register
     - 3,272
     - 5,169
     - 3,933
   * - negative budget entries, as counted before
     - 2,659
     - 3,785
     - 4,803
   * - worst ``scan_in`` / ``scan_out`` entry, shift
     - -30.6 / -101.0
     - -180.2 / -43.3
     - +443.0 / +445.1
   * - worst ``up_req_flit`` setup
     - -25.2
     - -24.1
     - -28.5 (``u_port1``)
   * - worst ``up_rsp_valid`` setup
     - +3.3
     - -19.3
     - -4.2 (``u_port6``)
   * - worst ``up_rsp_flit`` hold
     - -8.7
     - -10.5
     - -5.5
   * - worst ``dn_req_flit`` setup, func / shift
     - -10.0 / -20.0
     - -5.1 / -15.1
     - -4.2 / -14.2
   * - flow's top setup at SS / hold at FF (ps)
     - +4.5 / +7.8
     - +3.8 / +7.3
     - +2.1 / +5.6
   * - top cells, routed, fillers and taps left out
     - 135,596
     - 126,282
     - 141,310

The worst entries above are those of the table as counted before, so that
they compare with the figures of the earlier records; counted from the
top's register, the new layout gives the same worst entries except
``scan_in`` +449.2, ``scan_out`` +442.0 and ``dn_req_flit`` -7.3 / -17.3 ps.

The clock tree plan is met at both corners. The scan wires meet their
budgets with hundreds of ps to spare. ``up_rsp_flit`` hold, ``dn_req_flit``
setup in both modes and the count against a99a238 are better than before.
Three figures are not: the count against the layouts of commit 7ee6b7f
(3,933 against 3,272 from the top's register), ``up_req_flit`` setup of
``u_port1`` (-28.5 against -25.2 ps), where the station register's drive
and wire exceed their lines, and ``up_rsp_valid`` of ``u_port6`` (-4.2
against +3.3 ps), which enables the station's response clock gate that the
tree clocks about 180 ps before the registers. Most negative entries are
``dn_req_flit`` setup in the shift mode (2,304), whose budget leaves the top
40 ps between the partition's pin and the die pin where the functional
budget leaves 50 ps; the shift budget counts the port buffer but not the
clock plan's 30 ps. The budget-weighing search foresaw 3,981 negative
entries from the first ECO's table and gave 3,933.

Flat timing passes in both modes (func setup +2.9 ps at SS, hold +10.8 ps at
SS and +5.6 ps at FF). Both routed netlists are equivalent to the RTL, the
scan chains shift all 35,578 of the top's own flops and all 8,237 of the
partition's, and the SLVT share of the top is 15.2%.

Sign-off
--------

Sign-off ran on the layouts of commit 8445b5e, the partition's whole run
and the top's checks in groups, each with its own ``--out``. All but the
two record runs ran in a checkout of commit d2f67d6 on a copy of the
layouts, so that the build could go on; the RTL, testbench, constraints and
sign-off configuration are the same at commit 8445b5e.

.. code-block:: text

   signoff run signoff/mxs_port.toml -j 2
   signoff run signoff/erinome_mxs.toml --only slack,electrical,corners,parasitics
   signoff run signoff/erinome_mxs.toml --only drc
   signoff run signoff/erinome_mxs.toml --only size,structure,equiv,rtl,crossings
   signoff run signoff/erinome_mxs.toml --only lvs
   signoff run signoff/erinome_mxs.toml --only power,ir
   signoff run signoff/erinome_mxs.toml --only placement,macros,grid,routing
   signoff run signoff/erinome_mxs.toml --only lock,design,bench,coverage,mutants,gatesim -j 2
   signoff run signoff/erinome_mxs.toml --only power,goals,record --record
   signoff run signoff/erinome_mxs.toml --only slack,bench,size,placement,goals,record --record -j 2

The partition's whole run passed 28 checks, goals and record among them;
its ir check misses on VSS (0.714%, the open row), as on every layout of
this partition. Its mutant check caught 29 of 30 and 19 of 20 in control
logic (survivors 26 and 98, explained in earlier records; 109 is now
caught), and coverage is 100% of lines and 98.2% of branches.

At the top, slack passes all 36 items (setup +7.7 ps at SS, hold +4.6 ps at
FF, in both modes), and electrical, corners, parasitics, power (52.4 mW),
ir (2.10% VDD, 1.94% VSS against 2.3%), drc (465 of 2,325 windows), lvs,
size, structure, equiv, rtl, crossings, grid, macros, routing, lock,
design, bench, coverage (99.7% of lines, 97.3% of branches), gatesim and
mutants (28 of 30, 19 of 20; survivors 3, 8 and 98, as on commit a99a238)
pass. Placement's legal item again gives no verdict (892 >= 868, the tool
row). The watchdog stopped the first placement and function runs when the
machine ran short of memory; both were run again. clocks, sdc, constrained
and exceptions, about four hours each at the top, were started and then
stopped to leave memory for the other groups, so they were not judged on
these layouts. The first record run failed on goals, which need the bench
and size figures; it wrote the new power figure to ``runs/signoff.csv``.
The second passed goals and wrote the slack, bench and size figures there;
a run that writes its figures does not compare them, so the top's record
check was not judged.
