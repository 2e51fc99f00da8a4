Whole sign-off runs
===================

Sign-off runs on the layouts of commit 50e2b34
---------------------------------------------

The layouts of commit 50e2b34 (the partition at 782 rows, both SLVT trees
with the partitions' clock chains, the clock plan's budgets, the shift hold
repair, the top's port buffer strip and the trimmed grid landings) were
built with ``make route THREADS=8`` and copied to a checkout of their own,
where these runs read them while the project's build went on. Later commits
change comments, documents and ``signoff/pending`` only, so a rebuild gives
the same layouts. The top's whole run takes about five hours, so it was split
into runs of its checks, side by side, each with its own ``--out``:

.. code-block:: text

   signoff run signoff/mxs_port.toml -j 4 --record
   signoff run signoff/erinome_mxs.toml -j 1 --only slack,electrical,clocks
   signoff run signoff/erinome_mxs.toml -j 3 --only drc
   signoff run signoff/erinome_mxs.toml -j 2 --only power,ir
   signoff run signoff/erinome_mxs.toml -j 2 --only placement,routing,grid,macros,lvs

The partition's run ended with 27 checks passed and ir failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1880 s
         fail drop/VSS: 0.71371 % (at most 0.7), 5 mV at macro_clock_3_buffer (21.168, 41.04)
   SIGNOFF FAIL mxs_port (not signed off): 27 passed; failed: ir; not applicable:
     frozen, antenna, rebuilt, levels, faults, record

Its VDD drop is 0.555%. The worst point is a macro's clock buffer beside a
leaf buffer of the register tree, both SLVT, at a macro halo. A trial that
stood each macro clock buffer three rows from its leaf gave 0.735% at another
such pair (``--only power,ir``), so it was not taken. The record check wrote
the partition's figures to ``runs/signoff.csv`` again, for the new outline.

The top's checks:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 2602 s
         fail setup/func/SS: -0.007801 ns (at least 0), up_req_flit[568] to
         g_lane[1].u_lane.lane_flit[248]$_DFF_P_/D; 18 of 76384 endpoints miss
   FAIL  electrical   13 of 14 items passed, 2599 s
         fail pending/*: nothing fails under the pending row erinome_mxs:electrical
   PASS  power        3 of 3 items passed, 1118 s
   PASS  ir           2 of 2 items passed, 1937 s
         drop/VDD 2.0144 % (at most 2.3), 14.1 mV at clkbuf_leaf_4__038149_ (305.154, 305.37)
         drop/VSS 1.7147 % (at most 2.3), 12 mV at output25772 (406.701, 307.8)

The drc and layout runs were stopped by the machine's out-of-memory killer
while CI ran beside them, and were run again alone:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3265 s
   PASS  grid         7 of 7 items passed, 545 s
   PASS  macros       7 of 7 items passed, 690 s
   ERROR placement    3 of 4 items passed, 701 s
         error legal: check_placement gave no verdict (vector range error, 882 >= 868)
   PASS  routing      6 of 6 items passed, 1539 s

The drc check finds no marker outside the stock rules, so the trimmed grid
landings hold at the top and the tool row is removed. lvs, the clocks, sdc,
constrained and exceptions audits and the levels check were not completed on
these layouts.

Setup misses by 7.8 ps on 18 endpoints, all ``up_req_flit`` inputs into the
lane registers, where the previous run missed by 18.6 ps on 317. Hold passes
in both modes at every corner, the shift hold from ``scan_in`` included. The
electrical check's only failing item is the ``signoff/pending`` row of the
unbuffered link ports, which this layout no longer has; the row is removed.

Runs of make signoff on the layouts of commit ec432c3
-----------------------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS_erinome_mxs=8 SIGNOFF_OPTIONS=--record``
was run once as one command, in the project checkout at commit 5c078d2,
whose layouts are those of commit 99ec34a. Its ``route`` step found every
stage current, so this run rebuilt nothing. The rebuild from a clean checkout
through routing and equivalence is what CI runs; a clean-checkout run of the
whole target was not made, because the top's sign-off alone takes five hours.
The target ran both levels side by side (21:22 to 02:37), and the own checks
beside the top once the partition's run had ended. It ended "not signed off".

.. code-block:: text

   SIGNOFF PASS mxs_port: 27 passed; not applicable: frozen, antenna, rebuilt,
     levels, goals, faults, record
   SIGNOFF FAIL erinome_mxs (not signed off): 25 passed; failed: levels;
     open: drc, slack, electrical; not applicable: frozen, antenna, rebuilt,
     faults, record

This is the first top run in which every check reached a verdict. clocks,
sdc, constrained, exceptions, ir (2.06% on VDD and 1.70% on VSS against
2.3%), routing and goals passed. drc, slack and electrical are open on the
items that ``signoff/pending`` lists, with the same figures as the run on
commit 910e1a8 (setup -18.6 ps on 317 endpoints, shift hold -17.1 ps at FF,
2,831 and 110 M4 markers, 5,184 ports without a buffer). The top's timing
audit took about two hours a mode.

``levels`` failed on a folder that an earlier session had left in the build,
not on the design:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail mxs_port: build/signoff/mxs_port.drc-seed2/report.json says PARTIAL

With that folder removed, ``--only levels`` passed (1 of 1 items, against
this run's partition report). The whole top run was not repeated.

The own checks gave the figures of commit 99ec34a again. The route check,
both equivalence proofs, the four-state check, both scan shifts, the targets
and the macro landings passed, and every negative case failed as it must.
Flat timing failed in three of four sessions and the budget table had
30,348 negative entries, as ``signoff/pending`` lists. The hand-off views
were built (19 files).

Runs on the layouts of commit 99ec34a
-------------------------------------

Both runs were made in a second checkout of the project beside the first
(so the lock check applies), at commit 910e1a8, whose layouts are those of
commit 99ec34a, built by ``make route``.

Partition (``mxs_port``): ``signoff run signoff/mxs_port.toml -j 4``, on the
same partition layout as commit 71c8385 (the same final DEF, rebuilt):

.. code-block:: text

   SIGNOFF PASS mxs_port: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, goals, faults
   figures: setup_slack_ns=0.017238 hold_slack_ns=0.010092 power_mw=129.76
     wire_length_um=3.9303e+05 cell_area_um2=6932.5 timed_endpoints=36352

A run of its DRC check alone with ``--seed 2`` (other windows) passed too.

Top (``erinome_mxs``): ``signoff run signoff/erinome_mxs.toml -j 8 --record``,
started 42 minutes after the partition's.

It had judged 24 checks when this record was written, 2 h 20 min in, and
none had failed on an item that ``signoff/pending`` does not list:

.. code-block:: text

   PASS  lock size design structure equiv bench rtl placement coverage
         crossings gatesim lvs mutants grid power macros parasitics corners
   OPEN  drc          3 of 5 items passed
           fail rule/M4.S.2: 110 of 'Min. horizontal spacing between M4 : 40nm'
           fail rule/M4.W.3: 2831 of 'M4 vertical width may not be an even
             integer multiple of its minimum width'
   OPEN  electrical   12 of 13 items passed (port_buffers: 5184 ports)
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.018552 ns, up_req_flit[471] to
             g_lane[1].u_lane.lane_flit[151]; 317 of 76384 endpoints miss,
             by 2.171 ns in all
           fail hold/shift/TT, FF: -0.008631, -0.017081 ns, scan_in[32] to
             u_merge.g_port[1].u_staging.g_slot[4].data[84]

The M6 width breaks of the earlier layouts are gone. The M4 markers are the
partition's grid via landings described below. The shift-mode audit of the
timing check (one single-threaded timer session) had run for more than an
hour, and clocks, sdc, constrained, exceptions, ir, levels, goals, faults
and record had no verdict.

Runs on the layouts of commit 71c8385
-------------------------------------

Partition (``mxs_port``): ``signoff run signoff/mxs_port.toml -j 4 --record``
on a clean checkout of commit 60039e9 (the layouts of commit 71c8385),
outside the project's folder, so the lock check was not applicable there.
SIGNOFF PASS, the first whole pass of a level:

.. code-block:: text

   SIGNOFF PASS mxs_port: 26 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.017238 hold_slack_ns=0.010092 power_mw=129.765
     wire_length_um=393030 cell_area_um2=6932.48 timed_endpoints=36352 exceptions=2

Its 20 figures are in ``runs/signoff.csv`` (commit dc3949c). The IR drop was
0.51% on VDD and 0.57% on VSS, the DRC deck ran on 36 of the die's 176
windows as the command samples them, and the mutant check's survivors were
mutants 26, 90 and 98 (its catch rate is above the limit).

Top (``erinome_mxs``): not signed off, and no whole run has reached a verdict
on these layouts.

- A first attempt of both runs side by side stopped when the disk filled
  (``OSError: [Errno 28] No space left on device``) about two hours in.
- A second run (two jobs, clean checkout of commit 60039e9) had passed size,
  design, structure, equiv, rtl, bench, coverage, crossings, power,
  placement, gatesim (24 of 24), lvs, grid and macros after two hours and
  found nothing failed; drc, routing, mutants, parasitics, slack, corners,
  clocks, electrical, sdc, constrained, exceptions, ir, levels, goals,
  faults and record had no verdict when its machine was shut down, and its
  output was lost.
- A third run (eight jobs, in the project's checkout at commit dc3949c,
  after ``make route THREADS=8`` had rebuilt both levels to the same final
  slack as commit 71c8385: partition +12.311 / +11.377 ps, top -71.408 /
  -4.440 ps) had passed lock, size, structure, design, bench, equiv, rtl
  and coverage when this record was written, and was ended by the hand-in.
  A partition run started beside it for the top's levels check had passed
  lock, placement, size, structure, grid, design and lvs by then.

A fourth top run (eight jobs, in the project's checkout at commit f2fb6dd,
on a new machine after ``make route THREADS=8`` had rebuilt both levels to
the same final slack) was stopped by hand after 105 minutes, once the
layouts of commit 99ec34a had replaced these. A partition run beside it
(four jobs) ended SIGNOFF PASS with 28 checks passed, the lock check
included. The top run had judged 23 checks:

.. code-block:: text

   PASS  lock size structure design bench equiv rtl coverage crossings gatesim
         placement mutants lvs grid parasitics corners macros
   FAIL  drc          3 of 6 items passed, 3999 s
           fail rule/M4.S.2: 110 of 'Min. horizontal spacing between M4 : 40nm'
           fail rule/M4.W.3: 2897 of 'M4 vertical width may not be an even
             integer multiple of its minimum width'
           fail rule/M6.W.2: 689 of 'Max. vertical width of M6 : 640nm'
           note: the deck ran on 465 of the die's 2325 windows
   OPEN  electrical   12 of 13 items passed (port_buffers: 5184 ports)
   OPEN  slack        32 of 36 items passed
           fail setup/func/SS: -0.071846 ns, 847 of 76384 endpoints miss
           fail hold/shift/SS, TT, FF: -0.003181, -0.003778, -0.006437 ns,
             scan_in[32] to g_station[1].u_station.cfg_tag_timeout[4]

The M4 markers lie inside the partitions, on the M4 landings (0.408 by
0.096 um) of the M4-to-M5 grid vias that join the macros' M4 supply pins to
the macro straps, and no other M4 shape touches them there. At the top the
command does not draw the black-box macros inside the hardened partition,
so each landing stands alone. In the partition's own run it draws the
macros' LEF pins, the landings merge into their 8.3 um M4 supply bars, and
the deck finds none. Two of that run's windows hold 29 such bars, and a run
of the partition's DRC alone with ``--seed 2`` passed as well. The item is
listed in ``signoff/pending`` as a tool item, and ``make macro-landings``
stands in: it places the macros' supply pins from their LEF and finds all
3,000 landings on a pin. The M6 markers were the landings of the top's
M5-to-M8 power stacks, as tall as the 1.6 um M8 straps, which commit
99ec34a keeps to eight rows of cuts (0.58 to 0.60 um).

The checks run alone on the top (``--only ir``, ``--only electrical`` and the
flow's final report) give its known misses, which stand in
``signoff/pending``: setup -71.4 ps and hold -4.4 ps at SS, and the 5,184
link ports without a buffer of their own. The top's IR drop was 1.90% on VDD
and 1.46% on VSS against 2.3%.

Runs on the layouts of commit 16305dd
-------------------------------------

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` was started as one
command on a clean checkout of commit a1409f3. It rebuilt both levels to GDS
(the same layouts, byte for byte, as a separate build of that commit) and
ran the partition's whole sign-off with four jobs. The top's flow then
changed (commit 16305dd, the partition alignment with the link inputs ahead),
so that command was stopped as its top run began, and the top's whole
sign-off was run by hand with two jobs on the layout of commit 16305dd. The
partition of 16305dd is the partition of a1409f3: its final DEF is the same
file. The runs were made in checkouts outside the project's folder, so the
lock check was not applicable there; it passes in the project's checkout.
Both ran beside CI runs and each other on the same machine.

Partition (``mxs_port``), 91 minutes: SIGNOFF FAIL. Passed: placement, size,
structure, design, lvs, grid, equiv, crossings, electrical, parasitics,
slack, corners, power, routing, rtl, coverage, macros, bench, drc, mutants
(20). Open: ir, gatesim. Errors: clocks, sdc, constrained, exceptions. Not
applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record (its
17 figures were written to ``runs/signoff.csv``).

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 3096 s
           fail drop/VSS: 0.75229 % (at most 0.7), 5.27 mV at macro_clock_6_buffer (51.192, 45.36)
           note: static, with ideal supplies: VDD over its 72 pin shapes on M6; VSS over its 75 pin shapes on M6
   ERROR sdc          0 of 1 items passed, 5454 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   SIGNOFF FAIL mxs_port (not signed off): 20 passed; failed: clocks, sdc, constrained, exceptions;
     open: gatesim, ir; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.021381 hold_slack_ns=0.01026 power_mw=129.72 synth_cells=35163

The wider macro straps of commit 5c1eb8a took the drop from 1.03% to 0.51%
on VDD and from 1.10% to 0.75% on VSS. The worst VSS point has moved from the
west egress macros to the macro clock buffers between the two reorder macro
columns, where the core grid has 0.12 um M5 straps every 4.32 um; those
straps need to be wider there.

The four checks of the constraint audit shared one timing session, which was
still writing its table when the time-out stopped it. The partition's
configuration now allows six times the tools' time-outs (commit 000538f),
and the four checks were run again alone.

That run (``--only clocks,sdc,constrained,exceptions``, two jobs, started at
01:25) had not ended when this record was written, so the four rows stay open
in ``signoff/pending``.

The gate-level runs stopped at 2 ns from every random start, on the router's
check of the credits coming back from the stations
(``mxs_router.sv:393``); the runs from all ones passed. The guard of commit
eaad663 had been set by a random low of the reset tree before the bench's
reset arrived. With the guard of commit d57dcff (the reset low for five
cycles), ``--only gatesim`` on the same netlists passed all 24 runs, and
reported only that the open row for it must go:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 893 s
           fail pending/*: nothing fails under the pending row mxs_port:gatesim: remove the row

Top (``erinome_mxs``), commit 16305dd:

The run started at 00:22 with two jobs. When this record was written (after
140 minutes) it had passed size, design, structure, equiv, crossings (4 of
4), rtl, bench, coverage, placement, gatesim (24 of 24), power and lvs, and
found nothing failed; lock, rebuilt, frozen and antenna were not applicable.
mutants, drc, grid, macros, routing, ir, parasitics, slack, corners, clocks,
electrical, sdc, constrained, exceptions, levels, goals, faults and record
had no verdict yet. The drop analysis of its ir check had finished for VDD:

.. code-block:: text

   Worstcase IR drop: 3.43e-02 V
   Percentage drop  : 4.89 %
   (lowest node: FILLER_853_5820 and input21283, M1, (314.334, 308.07))

against the top's share of 2.3%. The worst node is in the top row of cells
at the north edge, among the input buffers of the ``up_*`` ports, while the
average drop is 0.6%; why that row is fed so poorly (the straps' ends, the
feed points or the row's connections) was not analysed. The partition's
whole run was copied beside the top's for its levels check.

Earlier runs
------------

The sign-off command was run whole on both levels of the freeze commit
6089e09, the partition first, with two jobs each, side by side with CI runs
on the same machine. The layouts were those of the run record "First routed
runs of both levels" (section "At the RTL freeze"). The partition's run had
reached its mutant check after 133 minutes, and the top's its macro check
after 108 minutes, when this record was written, so the checks listed as not
finished below have no verdict yet. An earlier whole run of the top, on the
layout of commit a69e72a, was stopped after its gate-level check had failed.

Partition
---------

Passed: size, placement, structure, design, lvs, crossings, equiv, grid, electrical, parasitics, slack, corners, rtl, routing, macros, power, bench, coverage, drc, mutants. Failed: ir, gatesim. Not applicable: frozen, lock, rebuilt, antenna (no lock folder beside the checkout the run was made in, no view listed for rebuilding, nothing frozen, no antenna rules in the kit). Not finished when this record was written: clocks, sdc, constrained, exceptions, levels, goals, faults, record.

The static drop exceeds the partition's share of 0.7%:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 5087 s
           fail drop/VDD: 1.0339 % (at most 0.7), 7.24 mV at u_egress.g_macro[2].u_sram.u_macro (4.18, 85.2)
           fail drop/VSS: 1.0951 % (at most 0.7), 7.67 mV at u_egress.g_macro[1].u_sram.u_macro (4.18, 54.96)
           note: static, with ideal supplies: VDD over its 72 pin shapes on M6; VSS over its 75 pin shapes on M6

The worst drop lies on the west column of egress macros, which draw 1.3 mW
each and sit farthest from the middle of the M6 pin row. The grid over the
macro columns (M5 straps of 0.12 um at 2.16 um, M6 straps of 0.288 um at
8.64 um) needs to be wider or denser there.

The gate-level runs fail before any reset:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 6787 s
           fail synth/test=latency: fails from seed1, seed2, seed3, ones: %Error: mxs_port_station.sv:126:
             Assertion failed in erinome_mxs_tb.dut.g_station[6].u_station: 'assert' failed.

The partition is tested where it stands, so its netlist runs inside the top's
RTL, and every flop of that RTL starts at a random value. The station's
assertion is gated only by its reset input, which comes from the top's reset
synchronizer and is itself random for the first cycles, so the assertion is
judged at time 0 on random state. The partition's own netlist is not at
fault. The RTL assertions need a guard that holds until the reset has been
seen, which is an RTL change after the freeze and was not made in this run.

The DRC deck ran on 36 of the die's 176 windows, as the command samples them,
and LVS traced the GDS's metal to the cells' pins, since the kit has no LVS
deck.

Top
---

Passed: size, design, structure, equiv, rtl, placement, coverage, lvs, grid, bench, crossings, macros. Failed: none. Not applicable: rebuilt, lock, frozen, antenna (no lock folder beside the checkout the run was made in, no view listed for rebuilding, nothing frozen, no antenna rules in the kit). Not finished when this record was written: mutants, gatesim, routing, power, ir, drc, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals, faults, record.

The earlier run of the top (commit a69e72a) failed its gate-level check in
every run on the unique case of the partition's link restart, which led to
the second RTL change of the freeze, and its crossings check on the scan
inputs into the partitions, which are now listed as static in func mode.
