# Erinome-MXS

Erinome-MXS is an eight-port memory expander switch for one quadrant of the
memory host chip, in ASAP7 at 1.5 GHz (SS, 0.63 V, 100 C). Requests arrive
from the fabric on two upstream lanes of 320-bit flits, are steered by their
port path to one of eight downstream ports that face link layers, and their
responses come back in order per port and merge onto the two uplink lanes.
The top level `erinome_mxs` holds the lane inputs, the router, the merge, the
configuration registers and a port station above each slice. It contains
eight copies `u_port0` to `u_port7` of one hardened port partition
`mxs_port`, each with an egress queue, a tag tracker and a reorder buffer in
twelve SRAM macros, 96 in all.

![Routed top level](doc/images/erinome_mxs_routed.png)

The picture shows the routed top level (`make doc-pictures`, commit 6089e09): the
eight partitions in one row along the south edge, the PLL keep-out between
`u_port2` and `u_port3`, the fenced port stations above the partitions and
the band of top logic along the north edge.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size
with no router violation, and the RTL is frozen (run record "RTL freeze").
The partition meets timing at both corners, but its static IR drop
(1.03% on VDD, 1.10% on VSS) exceeds its 0.7% share, and its gate-level
runs stop at time 0 on a top-level RTL assertion that is judged before reset
has acted. The top misses setup by 75 ps at
SS and hold by 8 ps at FF, because its clock tree reaches the registers at
about 730 ps and clocks the gates up to 360 ps ahead of their registers, so
flat timing and the budget table (exit criteria 1 and 2) are not met either.
The testbench meets both latency bounds and the two-flit uplink rate
(criterion 3), and catches sign-off's mutants at both levels. Every miss is
listed in `signoff/pending` with its figure and cause, and the runs are in
[runs/](runs/).

Whole sign-off runs were made on the layouts of the freeze commit 6089e09,
the partition first, in a checkout of their own (so the lock check was not
applicable there; it passes in the project's checkout). A run takes over 90
minutes a level on this machine, and the top's run had not ended when this
was written, so its open items beyond slack are not yet known. The
sign-off DRC ran on 36 of the partition's 176 windows, as the command samples
them. `make signoff` has not been run as one command. Its parts were run
separately, and `make handoff` was run once on a clean checkout of commit
6474df0 (19 files).

| Level | Checks passed | Checks failed | Not finished when this was written |
|---|---|---|---|
| `mxs_port` | size, placement, structure, design, lvs, crossings, equiv, grid, electrical, parasitics, slack, corners, rtl, routing, macros, power, bench, coverage, drc, mutants | ir, gatesim | clocks, sdc, constrained, exceptions, levels, goals, faults, record |
| `erinome_mxs` | size, design, structure, equiv, rtl, placement, coverage, lvs, grid, bench, crossings, macros | none | mutants, gatesim, routing, power, ir, drc, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals, faults, record |

Excerpts of the reports are in the run record "Whole sign-off runs".

## Targets and results

Figures of commit 6089e09 (RTL freeze) unless another commit is named.

| Target | Specification | Measured | Made by |
|---|---|---|---|
| Request latency, upstream to downstream | at most 10 cycles | 8 | sign-off bench check in CI, commit f420d6c |
| First flit of a response, downstream to upstream | at most 12 cycles | 10 | sign-off bench check in CI, commit f420d6c |
| Uplink rate, all ports busy | 2 flits per cycle | 2.000 | bench run `workload`, commit f420d6c |
| One port at full rate, reads at the 121-cycle link budget | 1 flit per cycle | 1.000 (writes 0.501) | bench run `fullrate`, commit f420d6c |
| Partition cells at synthesis (TAGS = 64) | about 33,000 | 35,175 | synthesis |
| Top cells of its own at synthesis | 70,000 in the limits | 71,299 | synthesis |
| Router violations, partition / top | none | 0 / 0 | `make route` |
| Setup at SS after routing, partition / top | no negative slack | +32.7 / -75.4 ps | flow's final report on extracted wires |
| Hold at FF after routing, partition / top | no negative slack | +11.4 / -8.2 ps | flow's final report on extracted wires |
| Flat timing, both levels, SS setup / FF hold | no negative slack | -75.4 / -8.2 ps | `make flat-timing` |
| Flat slack against the partition budgets, all eight placements | none negative | 26,988 of 42,528 entries negative | `make budget-table` |
| Clock latency at the registers, SS, top / partition copies | port registers within 30 ps of the mean (sign-off clocks check) | 698 to 776 ps / 652 to 788 ps | `make flat-timing` |
| Partition utilization, routed | 64% | 62.4% on 76 x 214 um | `make check-floorplan-routed` |
| Channels between partitions | at most 12 um | 6.0 um | `make targets` |
| SLVT share of cells, partition / top | at most 35% | 17.8% / 11.1% | `make targets` |
| Equivalence of the routed netlists with the RTL | proved | both levels equivalent | `make equivalence-final` |
| Scan shift through every chain of the routed netlists | every chain shifts | 4 chains / 40 chain segments, all flops | `make scan-shift`, commit 88fc2d2 |
| Four-state check, no unknown control output after reset | none unknown | none | `make xcheck` |
| Testbench against sign-off's mutants, top / partition | 85% of 30, 70% of 20 in control logic | 93.3% and 95% / 96.7% and 90% | sign-off mutant check in CI, commit f420d6c |
| Coverage, top / partition | 90% of lines and branches | 100% and 99.4% / 100% and 100% | sign-off coverage check in CI, commit f420d6c |
| Static IR drop, partition / top | 0.7% / 2.3% per rail | partition 1.03% on VDD and 1.10% on VSS, at the west egress macros / top run not finished | sign-off ir check, whole runs on commit 6089e09 |

## Using the repository

You need the installed sign-off command `signoff`, which judges every
result, and the EDA tools listed in [tools/README.rst](tools/README.rst),
together with OpenROAD, Yosys, Verilator and KLayout and the ASAP7 platform
of the installed OpenROAD flow (`FLOW_HOME`).

The test command, which CI runs, is:

    make test

It runs sign-off's lock, design, testbench and mutant checks on both levels,
then synthesis, placement, clock trees, routing and the routed repair of both
levels at full size, the floorplan check on the placed levels and on the
routed partition with its negative cases, sign-off's early checks on each
placed layout, the route check (no router violation, and negative slack only
where `signoff/pending` lists it) with its negative case, the equivalence of
both routed netlists with the RTL, and the four-state reset check.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make place`, `make route` | both levels to placement, or to GDS |
| `make signoff` | both levels to GDS, the whole sign-off runs (partition first), the own checks and the hand-off views |
| `make handoff` | the hand-off views in `build/handoff`: assembled GDS, both netlists with their SPEF, the partition LEF and Liberty at SS, TT and FF, the constraints, the budget table and the pin order of both levels |
| `make checks`, `make checks-negative` | the own checks (four-state reset check, scan shift, flat timing, budget table, SLVT share, utilization, channels) and their bad inputs |
| `make equivalence-final` | the routed netlists against the RTL |
| `make model` | the protocol models (outside CI) |

Build output goes to `build/`, which you can make a link to a cache folder.
Stages are redone when the content of their inputs changes.

## Documents

- [Specification](doc/specification.rst): levels, pipeline, clocks, floorplan and budgets.
- [Interface](doc/interface.rst): ports, header, credits, registers and ordering.
- [Integration](doc/integration.rst): outline, pins, budgets and hand-off views for chip integration.
- [Design review](doc/design_review.rst): the faults found in the plan and the tests that cover them.
- [Protocol models](doc/protocol_models.rst): what the models check and what they found.
- [Runs](runs/): the run table and a record of each run that decided something.
