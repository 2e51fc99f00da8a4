Link restart and uplink share mends
==================================

Three defects of the RTL at commit 35962c3 were mended together and laid
out once. Two of them left a port refusing every request for good after a
legal sequence of ``port_enable`` writes, and the third gave port 4 a tenth
less of the uplink than the other requesters at equal weights.

Defects and mends
-----------------

A 0-to-1 change of a ``port_enable`` bit during the port's own restart. The
router marked the port out of use on every rise of the bit and waited for
the partition's ready to fall. The partition ignores a rise during a
restart, so no fall followed and the port stayed out of use. The router now
holds the port out of use for the four cycles in which a restart that the
partition begins lowers the ready at the router, and then follows that
ready, so a rise that the partition ignores leaves no trace.

A restart that begins within a few cycles of the end of the previous one.
The merge pulsed a port's 8 initial staging credits only while the
partition's ready was high. When the ready fell again after about 7 cycles,
the partition waited in step 1 for the eighth credit for ever. The pulses
now continue once begun. A restart cannot end while one is owed, so none is
left over at the next rise and the merge never grants a ninth.

Port 4's share of the uplink. Each cycle of a weighted round grants its
lowest and highest index, so with nine equal quotas the round ends with
port 4 alone, and the free lane of that cycle went to a requester outside
the round, never to port 4. A grant without quota is now charged to the
requester's next round, at most its weight, so that a requester sits out at
most one round. The first mend of this charge (commit 9a46845) still picked
the next round's first pair from every requester with a flit, so a
requester that owed a grant was served again at once, and port 0 and the
switch's answers, the lowest and highest index, took 15 grants in 128 against
14. The round now begins with the requesters that reload above zero, or with
all when none does (commit 177baf5).

Tests
-----

Three runs were added to the testbench from the issue and the interface
document: ``restart_rise`` (a second rise while step 1 waits, in the 16 low
cycles, split between them, and 0-1-0-1 back to back, on every port),
``restart_back`` (the bit set again in cycles R+1 to R+8 after ``dn_ready``
rises, twice per offset) and ``fairness`` (every requester busy for 8,000
cycles, at equal weights and at port weights 1 to 8 with the switch at 2,
each share within 0.008 flits per cycle of its weight's share).

On the RTL of commit 35962c3 each fails:

.. code-block:: text

   restart_rise  FAIL cycle 289: uplink lane 0: request 11 (lane 0, requester tag 0x0a,
                 opcode 0, class 0, port 0) refused with code 1, expected to reach port 0
   restart_back  FAIL cycle 1203: restart_back: port 0, write in cycle R+1: the restart
                 did not end within 1104 cycles, dn_ready never fell
   fairness      FAIL cycle 8707: fairness: with equal weights port 4 took 0.200 flits
                 per cycle, expected 0.222 +- 0.008

On commit 9a46845 the first two passed and ``fairness`` failed with port 0
at 0.234. At commit 7ee6b7f every run of ``make bench`` passes:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Share, flits per cycle
     - 35962c3
     - 9a46845
     - 7ee6b7f
   * - equal weights, port 4
     - 0.200
     - 0.219
     - 0.222
   * - equal weights, port 0 and switch
     - 0.225
     - 0.234
     - 0.222
   * - weights 1 to 8 and 2, port 0 (0.053 by weight)
     - 0.071
     - 0.075
     - 0.060
   * - weights 1 to 8 and 2, ports 1 to 7 and switch, largest error
     - 0.030
     - 0.005
     - 0.002
   * - uplink
     - 2.000
     - 2.000
     - 2.000

Port 0's share at unequal weights stays 0.007 above its weight's share,
because a reload charges at most the weight. Charging more would let a
requester sit out several rounds and break the arbiter's bound. The latency
and rate runs give the same figures as before: 8 and 10 cycles, 2.000 flits
per cycle on the uplink, 1.000 for one port at the 121-cycle link budget.

Layout
------

Both levels were built with ``make route THREADS=8``. The partition's RTL
did not change, and its routed DEF is the same file as before. The top was
laid out three times:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Top
     - 9a46845
     - f41eb2c
     - 7ee6b7f
   * - RTL
     - first mends
     - first mends
     - round start mended
   * - chain rounding
     - average of corners
     - fewest steps
     - fewest steps
   * - flow setup / hold at SS, FF
     - -2.0 / +6.4 ps
     - +2.0 / +6.4 ps
     - +4.5 / +7.8 ps
   * - largest partition clock offset
     - 16.6 ps (u_port1, early)
     - 17.2 ps (u_port1, late)
     - 16.1 ps (u_port2, late)
   * - sign-off setup/func/SS
     - -9.0 ps, 55 endpoints
     - not run
     - +3.9 ps, passes
   * - SLVT share of cells
     - 13.1%
     - 13.2%
     - 18.3%

On the layout of commit 9a46845 sign-off's slack check missed setup by
9.0 ps on 55 link inputs of ``u_port0`` and ``u_port1`` (TNS -190 ps):

.. code-block:: text

   fail setup/func/SS: -0.00899 ns (at least 0), dn_rsp_flit[482] to
   u_port1/dn_rsp_flit[162]; 55 of 76544 endpoints miss, by 0.1903 ns in all

The routed repair had taken the only delay buffer from each of those two
partitions. After extraction they were 32 ps late at SS and 22 ps at FF,
and the chain's length was set from the average of the corners, in steps of
the buffer's own delay. A buffer slows more from FF to SS than the top's
tree, so removing it left both partitions 16.6 ps early at SS with nothing
left to trim. The chain now shrinks only as far as the corner with the
fewest steps allows. On the same routed database the repair then ended at
setup +2.0 ps instead of -2.0 ps (commit 842330c).

The mended round start lengthens the merge's decision path, and synthesis
gave the top -6.1 ps where the first mend gave -1.6 ps. The routed repair
met it by swapping cells to SLVT, which raised the top's SLVT share from
13.1% to 18.3% (limit 35%).

Sign-off
--------

The layouts of commit 7ee6b7f were copied to a checkout of their own, and
sign-off ran there in groups of checks, each with its own ``--out``. The
partition's whole run read the same partition layout, from the copy of
commit 9a46845. Commit b931bd7 changes the testbench only, and the top's
function checks ran on it.

.. code-block:: text

   signoff run signoff/mxs_port.toml -j 3
   signoff run signoff/mxs_port.toml -j 2 --only gatesim
   signoff run signoff/erinome_mxs.toml -j 1 --only slack,electrical,clocks
   signoff run signoff/erinome_mxs.toml -j 3 --only drc
   signoff run signoff/erinome_mxs.toml -j 2 --only power,ir
   signoff run signoff/erinome_mxs.toml -j 2 --only placement,routing,grid,macros,lvs
   signoff run signoff/erinome_mxs.toml -j 3 --only lock,design,bench,mutants,coverage,gatesim
   signoff run signoff/erinome_mxs.toml -j 2 --only size,equiv,rtl,structure,crossings,...

The top's slack check passes every item in both modes at every corner. Its
only failure is the open row of the old setup miss, which is removed:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 2701 s
         fail pending/setup/func/SS: nothing fails under the pending row
         erinome_mxs:slack:setup/func/SS: remove the row

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack, top
     - setup
     - hold
   * - func, SS
     - +3.9 ps (``dn_rsp_flit[2082]``)
     - +23.6 ps
   * - func, FF
     - +185.6 ps
     - +8.4 ps
   * - shift, SS / FF
     - +5.59 / +6.27 ns
     - +23.6 / +8.4 ps

The other checks of the top:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2697 s
   PASS  power        3 of 3 items passed, 1024 s      53.4 mW
   PASS  ir           2 of 2 items passed, 1953 s
         drop/VDD 2.2957 % (at most 2.3), 16.1 mV at output25440 (401.031, 308.61)
         drop/VSS 1.9899 % (at most 2.3), 13.9 mV at output25334 (406.485, 308.34)
   PASS  drc          3 of 3 items passed, 6412 s      465 of 2325 windows
   PASS  lvs          7 of 7 items passed, 861 s
   PASS  grid, macros, routing, size, structure, equiv, rtl, crossings
   PASS  corners, parasitics
   OPEN  placement    3 of 4 items passed, 669 s
         error legal: check_placement gave no verdict (874 >= 868, the tool row)
   PASS  lock, design, bench (15 of 15), coverage, gatesim (24 of 24)
   PASS  mutants      2 of 2 items passed, 2310 s
         all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
         control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)

The VDD drop rose from 2.16% on the layout of commit 9a46845 to 2.30%, with
the power (51.2 to 53.4 mW) after the repair took more SLVT cells, and now
has 0.004% left. Coverage
is 100% of lines and 97.4% of branches.

The mutant run left three survivors. Two are those of the earlier runs
(``!chosen_timeout_q`` in the reorder buffer's read pick, and an arm of the
tag tracker that a clean bench never takes; run record "Third mutant
runs"). The third is new: bit 3 of the switch's reload value stuck at 0 in
the arbiter's quota mux. That bit matters only at a switch weight of 8 or
more, which no share test used. The ordering run now also measures the
shares at port weights 15 and switch weight 8 (commit 90d56a1). It passes on
the RTL (switch 0.125, ports 0.234 and 0.235 flits per cycle) and fails on a
copy of the RTL with that bit stuck at 0:

.. code-block:: text

   FAIL cycle 36491: fairness: with heavy weights the switch's own answers took
   0.085 flits per cycle, expected 0.125 +- 0.008

A CI dry run of ``.ci/run`` on a clean clone of commit 8f20893, with an empty
HOME, passed, and its mutant check caught 29 of 30 and 19 of 20 at the top,
leaving only the two earlier survivors.

The partition's whole run passed 27 checks. Its ir check misses on VSS as
before (0.714%, the same layout), and its gatesim check stopped when its
simulation build was killed by a command of this session that was meant for
the project's own testbench build. ``--only gatesim`` then passed (24 of 24
items). Its mutant run caught 29 of 30 and 19 of 20, and its coverage is
100% of lines and 98.2% of branches.

Own checks on the same layouts: flat timing passes in all four sessions
(func setup +2.9 ps at SS, hold +22.9 ps at SS and +6.3 ps at FF, the shift
mode the same); the budget table has 2,659 negative entries of 42,528 (from
7,154); the scan shift passes every chain of both levels (35,543 top flops);
``make equivalence-final`` proves both routed netlists equal to the RTL; and
``make targets`` gives an SLVT share of 13.5% and 18.3%. u_port2's registers
stand 15.9 ps after the top's mean at SS, against the clock tree plan's
15 ps, with its one delay buffer in SLVT.

Not checked
-----------

The clocks check and the sdc, constrained, exceptions, goals, record, levels
and faults checks of the top had not ended when this record was written
(the clocks check had run for two hours), so their verdicts on these
layouts are not known; levels cannot pass while the partition fails ir. The
top's whole run as one command and ``make signoff``
were not run on these layouts, and no ``--release`` run was made. The merge
cannot be seen granting a ninth staging credit at the top-level ports, so no
test covers that case; the mend removes it by construction. The partition's
whole run read the layout copied with commit 9a46845, whose partition is the
same DEF as that of commit 7ee6b7f.
