Port cells mended by a routed ECO
=================================

The layouts after the uplink arbiter mend left the budget table worse than
those of commit 7ee6b7f: 3,933 negative entries against 3,272, the worst
``up_req_flit`` setup entry at -28.5 ps against -25.2 ps and the worst
``up_rsp_valid`` setup entry at -4.2 ps against +3.3 ps (run records
"Partition clock chains searched in flat timing" and "Top drop with the
partitions' power"). This record gives the causes found on the layouts of
commit 47a3b6f, the port ECO of commits 7563239 and 0892191, and the
figures of its layout. The RTL, constraints, budgets and limits did not
change.

Causes
------

Flat paths through the negative entries were listed on the layouts of
commit 47a3b6f, with each point's cell and delay, and the entries' margins
were set against a uniform shift of each partition's clock.

- Moving the partitions' clocks cannot mend the table. The link outputs
  (``dn_req_flit`` and the other ``dn_*`` outputs) need the partitions
  earlier at SS and the link inputs (``dn_rsp_flit``) later, and in the
  shift mode the two have almost no window between them: a uniform shift of
  2 ps either way gave 4,339 or 4,408 negative entries.
- On a link output the top's share is one ``BUFx2`` SLVT port buffer in the
  strip, 27.6 ps at SS, with less than 1 ps of wire on each side. The
  ``func`` entries lie within 4 ps of zero (1,363 of 1,429), so a faster
  port buffer mends most of them. The ``shift`` entries lie 10 to 18 ps
  under it, which no buffer mends.
- A faster port buffer also shortens the path at FF, and the hold margin of
  ``dn_req_flit`` is smallest at ``u_port3`` (15.3 ps, the bus's worst), whose
  clock is the earliest at FF (-3.6 ps). A ``BUFx3`` SLVT in every port buffer
  gave 2,227 negative entries, but took that worst hold entry to 13.8 ps.
- ``up_req_flit`` of ``u_port1``: the station register drives the pin through
  an ``INVx1`` (RVT or LVT) over 20 to 30 um of wire, 64 to 80 ps at SS. Two
  bits have a ``BUFx3`` RVT there instead.
- ``up_rsp_valid`` of ``u_port6``: the partition's ``BUFx2`` output buffer
  drives a wire to the station's response clock gate, 21 um away, and on to
  an ``AND2`` 60 um away, 89.6 ps at SS.

Change
------

A port trial (``flow/port_trial.tcl``) times the chain trim's routed top with
the routed partition in every copy, one mode and corner a session, as laid
and with every link output port buffer and every top cell that drives a
partition input pin changed to a faster cell of its family: an inverter to
at least ``INVx3``, a buffer to at least ``BUFx3``, SLVT. ``flow/port_plan.py``
weighs both against the partition's own slack at each port, as the budget
table does, and keeps a change only where it raises a negative setup
margin at SS by 0.5 ps or more, loses no setup margin below the smaller of
the old margin and zero, and leaves every hold margin of the pins that the
cell serves at or above the smaller of its old margin and its bus's worst
hold margin as laid (zero where that is negative). A partition output pin
that stays negative at SS and drives the top's logic gets a ``BUFx4f`` SLVT
buffer 1.5 um above the pin that drives every load but the worst one, which
stays on the pin's wire. ``flow/port_eco.tcl`` (stage ``14_port_eco``) swaps
the cells, places the buffer in the station's fence, legalises, routes the
changed nets and would repair only a timing miss; none was left. The grid
ECO follows as stage ``15_grid_eco``, unchanged.

On the layouts of commit 0892191 the plan swapped 2,036 cells and isolated
one pin: 2,025 link output port buffers to ``BUFx3`` SLVT (320 each of
``dn_req_flit`` at ``u_port0``, ``u_port4`` to ``u_port7``, 247 at ``u_port2``,
137 at ``u_port1`` and 9 at ``u_port3``, the ``dn_ready``, ``dn_req_valid``
and ``dn_rsp_credit`` buffers of every copy but ``u_port3``, and 10 of
``dn_rsp_flit``), 11 ``up_req_flit`` drivers at ``u_port1`` and ``u_port2``
(eight inverters to ``INVx3`` SLVT and two buffers to ``BUFx3`` SLVT at
``u_port1``, three inverters at ``u_port2``), and ``u_port6/up_rsp_valid``.
793 candidates were refused for their hold margin, most of them at
``u_port3``.

Trial
-----

The first form of the isolating buffer drove both loads of
``u_port6/up_rsp_valid``. The clock gate's path then took the buffer's 27 ps
and gained only the partition buffer's load, and the entry came to +3.1 ps,
short of the +3.3 ps of commit 7ee6b7f. With the clock gate left on the pin's
wire the entry is +23.5 ps, and ``u_port7`` (+4.9 ps) is now the bus's worst.
Both forms were built on a copy of the layouts of commit 47a3b6f; the build of
commit 0892191 gave the second one's routed DEF exactly.

Results
-------

``make route THREADS=8`` on commit 0892191, then ``make check-route
equivalence-final checks checks-negative handoff handoff-timing
handoff-negative``, as ``make signoff`` runs them. The partition's layout is
the same as before. Each figure of the budget table counts from the top's
reference register (``g_lane[1].u_lane.g_entry[4].flit[13]``).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - 7ee6b7f
     - 47a3b6f
     - 0892191
   * - negative budget entries, of 42,528
     - 3,272
     - 3,933
     - 2,478
   * - worst ``up_req_flit`` setup
     - -25.2
     - -28.5 (``u_port1``)
     - +0.9 (``u_port3``)
   * - worst ``up_rsp_valid`` setup
     - +3.3
     - -4.2 (``u_port6``)
     - +4.9 (``u_port7``)
   * - worst ``dn_req_flit`` setup, func / shift
     - -10.0 / -20.0
     - -7.3 / -17.3
     - -6.6 / -16.6
   * - worst ``up_rsp_flit`` hold
     - -8.7
     - -5.5
     - -5.5
   * - worst ``scan_in`` / ``scan_out`` setup, shift
     - -30.6 / -101.0
     - +449.2 / +442.0
     - +449.2 / +442.0
   * - partitions against the top's mean, SS / FF (plan 15 / 10 ps)
     - -10.1 to +15.9 / -6.2 to +4.7
     - +7.9 to +11.7 / -3.6 to +7.1
     - +7.9 to +11.7 / -3.6 to +7.1
   * - flow's top setup at SS / hold at FF, func and shift (ps)
     - +4.5 / +7.8
     - +2.1 / +7.5, +5.6
     - +2.1 / +7.5, +5.6

The figures of commit 7ee6b7f other than the count are those of the run
record "Partition clock chains searched in flat timing", from a register of
either level; counted from the top's register its worst ``up_req_flit``
setup entry is -25.2 ps and its worst ``up_rsp_valid`` entry +3.3 ps, as the
issue states.

No group's worst entry, setup or hold, in either mode is worse than on
commit 47a3b6f (the scan ports' hold entries stay at +7.1 and +5.0 ps); ``up_rsp_credit`` hold, ``dn_rsp_flit`` setup and the groups in
the table are better. Of the 2,478 negative entries, 1,945 are
``dn_req_flit`` setup in the shift mode and 388 in the func mode (320 of
them at ``u_port3``), 124 ``up_rsp_flit`` hold (62 in each mode), and 21 the
other link outputs' setup. Flat timing passes in both modes with the figures
of commit 47a3b6f (func setup +2.9 ps at SS, hold +10.8 ps at SS and +5.6 ps at
FF, shift hold +5.6 ps at FF), and the clock tree plan is met at both
corners with the same offsets, since the ECO touches no clock net.

Sign-off
--------

Sign-off ran on the layouts of commit 0892191 in the build that made them:
the partition's whole run first, then the top's checks in groups, each with
its own ``--out``, several side by side. The memory watchdog, or the
kernel when memory ran out, stopped some runs while others shared the
machine; each stopped run was started again and is listed once below, as it
ended.

.. code-block:: text

   signoff run signoff/mxs_port.toml -j 4
   signoff run signoff/erinome_mxs.toml --only drc
   signoff run signoff/erinome_mxs.toml --only clocks
   signoff run signoff/erinome_mxs.toml --only constrained
   signoff run signoff/erinome_mxs.toml --only sdc,exceptions -j 2
   signoff run signoff/erinome_mxs.toml --only power,ir,levels
   signoff run signoff/erinome_mxs.toml --only slack,electrical,corners,parasitics
   signoff run signoff/erinome_mxs.toml --only size,structure,equiv,rtl,crossings,gatesim
   signoff run signoff/erinome_mxs.toml --only lvs,routing,grid,macros,placement,antenna

The partition's whole run passed 28 checks, goals and record among them,
and is open on its ir row (VSS 0.714%, VDD 0.555%), as on every layout of
this partition. Its mutant check caught 29 of 30 and 19 of 20 in control
logic (survivors 26 and 98), and coverage is 100% of lines and 98.2% of
branches.

At the top, drc passed (465 of the die's 2,325 windows), power (1,087.8 mW,
each partition copy at the partition's 129.4 mW) and ir (2.16% VDD at
``u_port3``, 2.06% VSS at ``u_port2``, against 2.3%) pass, and levels is open
because the partition's run is. size, structure, equiv, rtl, crossings and
gatesim pass. Slack passes all 36 items (setup +7.7 ps at SS, hold
+4.9 ps at FF, in both modes, as before the ECO), and electrical, corners and
parasitics pass. bench, goals and record pass, the record against the
figures of ``runs/signoff.csv``. lvs, routing, grid and macros pass. Placement's
legal item again gives no verdict (892 >= 868, the tool row). The function
checks that CI runs (lock, design, bench, coverage and mutants) passed in a
CI run of commit 0892191 on a clean clone with an empty HOME (38 minutes):
coverage 99.7% of lines and 97.3% of branches, mutants 28 of 30 and 19 of
20.

The project's own checks, as ``make signoff`` runs them beside the top:
the route check, equivalence of both routed netlists with the RTL, the
four-state check, scan shift (every chain of both levels), flat timing
(all four sessions), the targets and the macro landings pass, and every
negative case fails as it must, the testbench's negative cases included
except ``single_late_pick``, whose build was stopped for memory. The budget
table fails with 2,478 negative entries, as listed. ``make handoff
handoff-timing handoff-negative`` passes: the hand-off views give the
figures of flat timing in all four sessions.

clocks, constrained, sdc and exceptions had not ended when this record was
written, so they are not judged on these layouts; they passed on the
layouts of commit a99a238. Each run times six sessions and then audits the
constraints of one mode after the other. clocks and constrained, in runs of
their own, had ended their sessions and the func mode's audit (about two
hours each, beside the other runs) and were in the shift mode's audit; sdc
and exceptions, in one run started later after two runs of them were
stopped for memory, were in the func mode's audit.
