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

The picture shows the routed top level (`make doc-pictures`, commit 456652f;
the layout of commit 16305dd differs from it only in the top's repairs): the
eight partitions in one row along the south edge, the PLL keep-out between
`u_port2` and `u_port3`, the fenced port stations above the partitions and
the band of top logic along the north edge.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size
with no router violation, and the RTL is frozen (run record "RTL freeze",
with three later changes, each made for a failing sign-off run). The
partition meets timing at both corners in sign-off, but its static drop on
VSS (0.75%) exceeds its 0.7% share, and the top's drop analysis read 4.89%
on VDD against 2.3%, at its north edge. The top misses setup by 46 ps at SS in
the flow's report, on partition-to-station and router-to-station paths and on
the station clock gates, and flat timing and the budget table (exit criteria
1 and 2) are not met either. The testbench meets both latency bounds and the
two-flit uplink rate (criterion 3), and catches sign-off's mutants at both
levels. Every miss is listed in `signoff/pending` with its figure and cause,
and the runs are in [runs/](runs/).

Whole sign-off runs were made on the layouts of commit 16305dd (run record
"Whole sign-off runs"). `make signoff` was started as one command on commit
a1409f3, whose layouts are those of 16305dd for the partition; it rebuilt
both levels and ran the partition's whole run, and was stopped as its top
run began, because the top's flow had changed since. The top's whole run was
then made by hand on the layout of 16305dd. The runs were made in checkouts
outside the project's folder, so the lock check was not applicable there (it
passes in the project's checkout). The partition's gate-level runs were
repeated with `--only gatesim` after the RTL guard of commit d57dcff, and
passed.

| Level | Passed | Open or failed | Not finished when this was written |
|---|---|---|---|
| `mxs_port` | placement, size, structure, design, lvs, grid, equiv, crossings, electrical, parasitics, slack, corners, power, routing, rtl, coverage, macros, bench, drc, mutants; gatesim in its own run | ir (VSS 0.75%); clocks, sdc, constrained, exceptions (time-out of the constraint audit) | the audit's own run with six times the time-outs, started 01:25 and still running when this was written |
| `erinome_mxs` | size, design, structure, equiv, crossings, rtl, bench, coverage, placement, gatesim, power, lvs | none yet; the drop analysis had printed 4.89% on VDD (limit 2.3%) before its verdict | mutants, drc, grid, macros, routing, ir, parasitics, slack, corners, clocks, electrical, sdc, constrained, exceptions, levels, goals, faults, record |

Excerpts of the reports are in the run record "Whole sign-off runs". Hand-off
views were built by `make handoff` on commit 6474df0 (19 files) and were not
rebuilt for commit 16305dd in this round.

## Targets and results

Figures of commit 16305dd (the last change to the layouts) unless another
commit is named.

| Target | Specification | Measured | Made by |
|---|---|---|---|
| Request latency, upstream to downstream | at most 10 cycles | 8 | sign-off bench check, whole partition run |
| First flit of a response, downstream to upstream | at most 12 cycles | 10 | sign-off bench check, whole partition run |
| Uplink rate, all ports busy | 2 flits per cycle | 2.000 | bench run `workload` |
| One port at full rate, reads at the 121-cycle link budget | 1 flit per cycle | 1.000 (writes 0.501) | bench run `fullrate` |
| Partition cells at synthesis (TAGS = 64) | about 33,000 | 35,175 | synthesis |
| Top cells of its own at synthesis | 70,000 in the limits | 71,299 | synthesis |
| Router violations, partition / top | none | 0 / 0 | `make route` |
| Setup at SS after routing, partition / top | no negative slack | +12.8 / -46.4 ps (sign-off: partition +21.4 ps) | flow's final report on extracted wires; sign-off slack check |
| Hold at FF after routing, partition / top | no negative slack | +10.7 / +6.5 ps (sign-off: partition +10.3 ps) | flow's final report on extracted wires; sign-off slack check |
| Flat timing, both levels, func SS setup / func FF hold / shift hold | no negative slack | -44.4 / -2.4 / -48.0 ps | `make flat-timing` |
| Flat slack against the partition budgets, all eight placements | none negative | 24,449 of 42,528 entries negative | `make budget-table` |
| Clock latency at the top's registers, SS / FF | port registers within 30 ps of the mean (sign-off clocks check) | 816 to 876 ps / 446 to 504 ps | `make flat-timing` |
| Partition utilization, routed | 64% | 62.9% on 76 x 214 um | `make targets` |
| Channels between partitions | at most 12 um | 6.0 um | `make targets` |
| SLVT share of cells, partition / top | at most 35% | 15.4% / 12.2% | `make targets` |
| Equivalence of the routed netlists with the RTL | proved | both levels equivalent | `make equivalence-final` in CI |
| Scan shift through every chain of the routed netlists | every chain shifts | partition: 4 chains, 8,237 of 8,237 flops; top: 40 chains, 35,463 of 35,463 own flops | `make scan-shift`, commit 456652f |
| Four-state check, no unknown control output after reset | none unknown | none | `make xcheck` in CI |
| Testbench against sign-off's mutants, top / partition | 85% of 30, 70% of 20 in control logic | 93.3% and 95% / 96.7% and 90% | sign-off mutant check in CI, commit 000538f |
| Coverage, top / partition | 90% of lines and branches | 100% and 97.3% / 100% and 98.2% | sign-off coverage check in CI, commit 000538f; the assertion guards' counts have arms that a bench with clean resets never takes |
| Static IR drop, partition / top | 0.7% / 2.3% per rail | partition 0.51% on VDD, 0.75% on VSS / top 4.89% on VDD in the analysis log, at the north edge (314.3, 308.1) among the port input buffers; VSS and the verdict not yet printed | sign-off ir check |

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
