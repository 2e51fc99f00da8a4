Uplink arbiter pairing
======================

At unequal weights the uplink arbiter of commit 50d1e1b gave a light
requester up to half again its share while every requester was busy. At port
weights 1 to 8 with the switch at 2, port 0 took 0.060 flits per cycle
against 0.053. At port weights 4, 8, 1, 8, 11, 1, 14, 2 with the switch at 4,
ports 2 and 5 took 0.056 against 0.038.

Cause and mend
--------------

Each cycle of a weighted round granted the lowest and the highest index that
still had quota. With unequal weights the round ended with the requester of
the most quota alone for several cycles, and the free lane of each such
cycle went in turn to a requester outside the round. The reload charged those
grants to the next round only up to the requester's weight, so a light
requester kept every spare grant beyond it, and one that already owed a
grant still took spare grants in its turn.

The arbiter now grants, each cycle, the requester with the most quota left
and a second one with quota (a second of the largest if there is one). A
round ends as soon as fewer than two requesters that ask have quota, and every
quota then grows by its weight, held at most two grants above it, so that what
a requester has left or owes is carried whole into the next round. While no
weight exceeds the sum of the others the rounds end with at most one grant
over, and no spare grant arises while two requesters have quota. A
requester with nothing waiting reloads its bare weight, so an idle one
stores no burst. The quotas are compared as levels (quota of at least 1 to
17), so the decision stays a one-cycle path with no adder on it. The reload
values for one and two rounds ahead are registered, and both are worked out
from each quota register before the reload flag picks one (commits 285a972
and a99a238). The top gained 35 flops.

Synthesis's estimate of the first version's worst path was -66 ps, from the
reload flag through two adders in series to the second reload value. With
the sums formed beside the charge and the compares ahead of the flag, the
worst path of the estimate is a staging buffer's read to an uplink register
(-55 ps, through a 320-pin select net whose buffers synthesis leaves to
layout), and the routed top meets setup.

Test
----

The share phases of the ``ordering`` run now hold each of the nine shares to
the larger of 3% of 2 w / S and 12 flits in the 8,000 measured cycles, after
2,000 cycles to settle, and check that every requester has a flit waiting
throughout. A phase at the mixed weights above was added. The configuration
reads are kept at 7 outstanding. On the RTL of commit e9e056b the run fails:

.. code-block:: text

   FAIL cycle 30512: fairness: with unequal weights port 0 took 483 flits in 8000 cycles
                     (0.0604 per cycle), expected 421 +- 13 (0.0526 per cycle)
   FAIL cycle 40681: fairness: with mixed weights port 2 took 444 flits in 8000 cycles
                     (0.0555 per cycle), expected 302 +- 12 (0.0377 per cycle)
   FAIL cycle 50824: fairness: with heavy weights the switch's own answers ran out of
                     flits in the window, so its share is not measured

The old arbiter granted the switch its 8 grants of the heavy phase in a row,
which empties the 7 answers that the stimulus keeps queued. With the mended
RTL every run of ``make bench`` passes, and each share is within 0.001 flits
per cycle of its weight's share:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Share, flits per cycle
     - by weight
     - e9e056b
     - 9d8d167
   * - weights 1 to 8 and 2, port 0
     - 0.053
     - 0.060
     - 0.053
   * - mixed weights, ports 2 and 5
     - 0.038
     - 0.056
     - 0.038
   * - mixed weights, port 6
     - 0.528
     - 0.519
     - 0.528
   * - mixed weights, switch
     - 0.151
     - 0.148
     - 0.151
   * - equal weights, each
     - 0.222
     - 0.222
     - 0.222
   * - uplink, every phase
     - 2.000
     - 2.000
     - 2.000

The latency and rate runs give the same figures as before: 8 and 10 cycles,
2.000 flits per cycle on the uplink, 1.000 for one port at the 121-cycle link
budget (writes 0.501). The longest gap in grants of a busy port stayed
within the testbench's 2 S + 8 cycles.

Layout
------

Both levels were built with ``make route THREADS=8`` on commit a99a238. The
partition's RTL did not change, and its routed DEF and timing views are the
same files as those of commit 50e2b34. The first top layout of the new RTL
ended the routed repair at setup -0.6 ps at SS, on a staging buffer's read to
an uplink register, after the repair had aimed at zero. The routed repair now
keeps a setup margin of 4 ps at the top (0 in the partition):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, flow's final report
     - 7ee6b7f
     - a99a238
   * - setup at SS, func
     - +4.5 ps
     - +3.8 ps
   * - hold at FF, func and shift
     - +7.8 ps
     - +7.3 ps
   * - cells, routed, fillers and taps left out
     - 135,596
     - 126,282
   * - SLVT share of cells
     - 18.3%
     - 16.3%
   * - top's register clock mean, SS / FF (flat timing)
     - 435 / 295 ps
     - 479 / 331 ps
   * - largest partition clock offset, SS / FF (flat timing)
     - 15.9 / 6.5 ps
     - 16.0 / 11.2 ps

The tree builder made 189 free-running leaf buffers where it made 126
before, and the top's registers now wait 44 ps longer for the clock at SS,
within the clock tree plan's 500 ps. The partitions' chains follow the
longer tree, so the largest offsets stay near the plan's 15 and 10 ps, both
a little over them (row ``clock_plan``). Flat timing of both levels passes
in both modes: func setup +2.9 ps at SS, hold +21.8 ps at SS and +7.3 ps at
FF, shift hold +6.5 ps at FF. The budget table has 3,785 of 42,528 entries
negative (2,659 before), most of them on the link ports in the shift table
by up to 15.1 ps, and scan_in of ``u_port7`` by 180.2 ps. Both routed
netlists are equivalent to the RTL, and the scan chains shift all 35,578 of
the top's own flops.

Sign-off
--------

Sign-off ran on the layouts of commit a99a238 in groups of checks, each with
its own ``--out``, and on commit 9d8d167 for the function checks, whose
testbench is the only change.

.. code-block:: text

   signoff run signoff/erinome_mxs.toml --only drc
   signoff run signoff/erinome_mxs.toml --only slack,electrical,corners,parasitics,sdc,constrained,exceptions
   signoff run signoff/erinome_mxs.toml --only clocks
   signoff run signoff/erinome_mxs.toml --only power,ir
   signoff run signoff/erinome_mxs.toml --only size,structure,equiv,rtl,crossings
   signoff run signoff/erinome_mxs.toml --only placement,macros,grid,routing
   signoff run signoff/erinome_mxs.toml --only lvs
   signoff run signoff/erinome_mxs.toml --only lock,design,bench,coverage,mutants,gatesim -j 2
   signoff run signoff/mxs_port.toml -j 2
   signoff run signoff/erinome_mxs.toml --only drc,lvs    (commit 221542a)

The first run of the layout group was stopped by the memory watchdog while
five runs shared the machine, and was run again alone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack, top
     - setup
     - hold
   * - func, SS
     - +10.5 ps
     - +20.0 ps
   * - func, FF
     - +181.3 ps
     - +7.2 ps
   * - shift, SS
     - +363.4 ps
     - +20.0 ps
   * - shift, FF
     - +432.5 ps
     - +6.2 ps

Slack passes all 36 items, and electrical, corners, parasitics, power
(51.8 mW), ir (VDD 2.20%, VSS 1.75%, against 2.3%), drc, lvs, routing, grid,
macros, size, structure, equiv, rtl, crossings, lock, design, bench,
coverage and gatesim pass. clocks, sdc, constrained and exceptions pass as
well, after about four hours each (their constraint audits took 106 minutes
a mode). goals and record pass in a run with bench, placement and size, at
both levels, once ``runs/signoff.csv`` took the figures of these runs.
levels fails, since the partition's whole run fails on its ir check (VSS
0.714%) and, in that run, on record. The placement check's legal item again gives no
verdict (892 >= 868, the tool row). Coverage is 99.7% of lines and 97.3% of
branches. The three lines never reached are the update of the merge's turn
for grants without quota. Such a grant cannot arise with the new arbiter.
Weights are at least 1, so every requester that asks reloads above zero
unless it already owes a grant, and only a grant without quota makes it
owe one. The turn, its mask and the fallback to requesters outside the pool
are therefore unreachable logic that the mend left in place. Removing them
needs another layout, and is left for the next change of the RTL.

The mutant check caught 28 of 30 (one more proved equivalent) and 19 of 20
in control logic. Two survivors are old (8, the reorder buffer's timeout
choice, and 98, an arm of the tag tracker's fill hit, explained in the
earlier mutant records). The new one, 3, holds one level compare of the
round start at 0 (``u_merge.start_level[10]``). It changes only which
requester leads the first pair of a round, never a quota, so the shares and
the bound stay as they are: on a scratch bench of the merge alone (not kept
in the repository) a copy of the RTL with that compare held at 0 gave the
same shares as the RTL at every weight set above. The interface leaves the
grant order unspecified, so no test of the testbench can tell the two apart.

The hand-off views were built and checked with ``make handoff-timing`` on
commit caba44d and again on 221542a. The first build stopped on the top's
timing views, which read the partition's clock pin slew (mended in commit
caba44d), and its GDS check then failed on the top's port strip fence,
which the GDS merge drew on a layer of its own across the PLL keep-out
(mended in commit 221542a). The top rebuilt in that checkout from the same
inputs gave the same routed DEF and netlist as the first build, file for
file, so commits a99a238 to 221542a share one layout. The new GDS passes
sign-off's drc and lvs.

Mutant 109 of the partition's draw (the tag tracker's match condition of tag
25 held at 1) survived the partition's whole run. The errors run now answers
all 64 tags of every port with flits that do not fit (a second copy of an
index, a response of the other opcode) around the real ones, and checks
that each is dropped and counted as stale (commit a0d9471). On a copy of the
RTL with that mutant the run fails:

.. code-block:: text

   FAIL cycle 12255: errors: misfit flits on ports 0 to 1: port 0 counted 189
                     stale flits, expected 192

The sign-off mutant check was not run again on that testbench.
