Top drop with the partitions' power
===================================

``make signoff`` on a clean checkout of commit 8c79449 failed the top on two
items that no open item covered: ``ir`` (``drop/VDD: 2.4097 % (at most
2.3), 16.9 mV at u_port3``) and ``record`` (``power_mw: 1087.7, recorded
as 52.383``). Both came from the same cause. The layouts are those of commit
8445b5e: rebuilt here with ``make route`` at 4 and at 8 threads, both gave
the same routed DEF of both levels.

Cause
-----

Sign-off's top power counts each partition copy at the power of the
partition's own whole run, which it reads from that run's report under
``build/signoff/mxs_port``. The partition's run gives 129.42 mW, so the top
draws 52.38 + 8 x 129.42 = 1,087.7 mW, and its ir check feeds that current
into the top's grid at each copy's supply pins.

The top's power and ir run of the earlier record ran in a work tree without
the partition's report (the partition's run had its own folder there), so
it counted the top's own 52.4 mW alone and gave 2.10% on VDD. That run also
wrote the 52.38 mW to ``runs/signoff.csv``. ``make signoff`` started both
levels at once, so the top's power counted the partitions only if the
partition's run had ended by then: the one earlier ``make signoff`` run, on
the layouts of commit ec432c3, recorded 50.28 mW.

The failures were reproduced with the partition's whole run (SIGNOFF OPEN,
28 passed, its ir VSS row open) and then the top's power, ir and levels:

.. code-block:: text

   PASS  power        3 of 3 items passed, 1021 s
           note: each mxs_port counts with the 129.4 mW of its own run
   FAIL  ir           1 of 2 items passed, 2017 s
           fail drop/VDD: 2.4097 % (at most 2.3), 16.9 mV at u_port3 (359.891, 149.813)
   figures: power_mw=1087.7

The drop analysis reports each copy at its centre. All eight copies lay
between 1.54% and 2.41% on VDD (``u_port3`` the worst, then ``u_port4`` at 2.29%),
and VSS was 2.19%.

Fix
---

- ``make signoff`` runs the partition's whole run first, and the top's run
  after it, with the project's own checks beside the top's run.
- ``make check-record`` (in CI) fails a record whose top power is below its
  eight copies' recorded power, and ``tests/cases/record`` holds the old
  record as its bad input.
- The drop was probed with the analysis's own sheet values (0.40 ohm per
  square on M7 to M9) on the routed top of commit 8445b5e, each strap
  widened in the database with its vias unchanged:

  .. list-table::
     :header-rows: 1

     * - Straps widened
       - VDD drop
     * - none
       - 2.41%
     * - M9 1.6 to 2.0 um
       - 2.34%
     * - M8 1.6 to 2.0 um
       - 2.23%
     * - M8 and M9 1.6 to 2.0 um
       - 2.17%
     * - M9 2.0 um, M8 2.0 um over the partitions only
       - 2.18%
     * - M7 over the partitions 0.544 to 1.088 um
       - 2.23%

  The deck allows 2.0 um at most on M8 and M9, and on M7 no even multiple
  of its minimum width. The grid stage was first changed to lay M8 and M9
  at 2.0 um. That moved the top's global placement and gave a new clock
  tree (top mean 397 ps, ``u_port3`` and ``u_port4`` 33 ps late at SS
  against the plan's 15 ps), and the chain search then stopped on a
  partition with no delay buffer, so that trial was dropped.
- The grid ECO ``flow/grid_eco.tcl`` widens the straps on the routed layout,
  between the chain trim and the final stage. Every stage up to the chain
  trim gives the same DEF as before, and the netlist does not change. Over
  the whole length of the straps (``grid-eco-1``), the M8 above the top's
  station and link wires slowed them: the budget table went from 3,933 to
  4,051 negative entries, the worst ``up_req_flit`` setup entry of
  ``u_port1`` from -28.5 to -29.5 ps and the worst ``up_rsp_flit`` hold
  entry from -5.5 to -6.5 ps. With M8 widened only over the partitions, the
  M9 straps still slowed those entries by 0.1 ps. The adopted ECO
  (``grid-eco-2``) lays 2.0 um stretches over the M8 straps above each
  partition, 6 um inside its south and north edges, and over the M9 straps
  up to 6 um below the partitions' north edge. Its budget table is the old
  one within 0.1 ps an entry: 3,933 negative, no group of the open row
  worse.

Result
------

.. list-table::
   :header-rows: 1

   * - Layouts
     - VDD drop
     - VSS drop
     - Budget table negative
     - Flow setup / hold, ps
     - Sign-off setup / hold, ps
   * - 8445b5e
     - 2.41%
     - 2.19%
     - 3,933
     - +2.1 / +7.5
     - +7.7 / +4.6
   * - ``grid-eco-1``, straps' whole length (trial)
     - not run with the partitions' power
     - not run
     - 4,051
     - +1.6 / +7.5
     - +8.0 / +4.6
   * - ``grid-eco-2``, commit 47a3b6f
     - 2.16%
     - 2.06%
     - 3,933
     - +2.1 / +7.5
     - +7.7 / +4.9

The top's runs on commit 47a3b6f, after the partition's whole run on the
same partition GDS (SIGNOFF OPEN, 28 passed, ir VSS 0.714% as listed):

.. code-block:: text

   PASS  power        3 of 3 items passed, 1267 s
           note: each mxs_port counts with the 129.4 mW of its own run
   PASS  ir           2 of 2 items passed, 2534 s
   OPEN  levels       0 of 1 items passed, 0 s
   figures: power_mw=1087.7
   PASS  slack        36 of 36 items passed, 3600 s
   figures: period_ns=0.6667 setup_slack_ns=0.007722 hold_slack_ns=0.004893

   drop/VDD: 2.1646 % (at most 2.3), 15.2 mV at u_port3 (359.891, 149.813)
   drop/VSS: 2.0599 % (at most 2.3), 14.4 mV at u_port2 (210.16, 148.951)

electrical, corners and parasitics passed in the slack run. Flat timing,
the budget table, the clock plan's offsets, the hand-off check and hand-off
timing gave the figures of commit 8445b5e. The record runs wrote the top's
power and hold slack to ``runs/signoff.csv``.

The trial's power and ir run found no partition run on its partition GDS
(each build writes the GDS anew), so it counted the top's own power alone:
2.05% VDD and 1.84% VSS at 52.4 mW, which says nothing of the drop with the
partitions. lvs, routing, grid, macros, size and structure passed on the
trial; placement gave the tool row again.

lvs, routing, grid, macros, size and structure passed on commit 47a3b6f in
a run of their own.

Not judged on commit 47a3b6f: drc, which had not ended when this record was
written (it passed on commit 8445b5e, and ran on neither layout of this
round to the end), and clocks, sdc, constrained and exceptions, which take
hours at the top. The top's function checks (lock,
design, bench, coverage, mutants, gatesim, equiv, rtl, crossings) and goals
were not run again on these layouts, because the netlist is the one of
commit 8445b5e; the testbench's new step ran in the CI dry run of commit
d767885, whose sign-off function runs caught 28 of 30 and 19 of 20 mutants
at the top and 29 of 30 and 19 of 20 in the partition, as before.
