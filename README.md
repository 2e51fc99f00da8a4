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

The picture shows the routed top level (`make doc-pictures`, commit
99ec34a): the eight partitions in one row along the south edge, the PLL
keep-out between `u_port2` and `u_port3`, the port stations in their fences
above the partitions and the band of top logic along the north edge.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size
with no router violation, and the RTL is frozen (run record "RTL freeze",
with three later changes, each made for a failing sign-off run). The
partition meets timing at both corners and passed both whole sign-off runs
on its current layout (SIGNOFF PASS, 28 checks passed in the run of its own
and 27 in the run of `make signoff`, whose record check had nothing to
judge). The top misses setup by
12.5 ps at SS in the flow's report, on 73 endpoints (`up_req_flit` inputs
into the lanes, staging-to-uplink and router-to-station paths), and meets
hold (+0.7 ps). Its 5,184 link ports have no buffer of their own, because
they run straight to the partitions' pins 2 um inside the die edge, which
sign-off's electrical check fails. Flat timing and the budget table (exit
criteria 1 and 2) are not met either. The testbench meets both latency
bounds and the two-flit uplink rate (criterion 3), and catches sign-off's
mutants at both levels. Its errors run writes soft errors into the
register-file models at every code position of both queues. Every miss is listed in `signoff/pending` with its
figure and cause, and the runs are in [runs/](runs/). At the top, sign-off's
DRC check judges the M4 landings of the partition's macro grid vias without
the black-box macros' pins, which it draws only in the partition's own run.
That item stands in `signoff/pending` as a tool item, and `make
macro-landings` stands in for it (all 3,000 landings lie on a supply pin).

`make signoff` was run once on the layouts of commit 99ec34a (run record
"Whole sign-off runs", section on commit ec432c3), with the build already
current. The partition passed (SIGNOFF PASS, 27 checks passed). The top's run
reached a verdict in every check for the first time: drc, slack and
electrical are open on listed items, and levels failed on a stale partition
run left in the build folder (it passed once that folder was removed). The
top's IR drop is 2.06% on VDD and 1.70% on VSS. The own checks gave the
figures below, and the hand-off views were built (19 files). A trial of an
SLVT clock tree and a shift-mode hold pass (run record "Trial of an SLVT
clock tree and a shift hold pass") cut the insertion delay by a third but
showed that the link window alignment decides the top's timing; neither
change is taken yet.

## Targets and results

Figures of commit 99ec34a (the last change to the layouts) unless another
commit is named.

| Target | Specification | Measured | Made by |
|---|---|---|---|
| Request latency, upstream to downstream | at most 10 cycles | 8 | sign-off bench check, whole partition run |
| First flit of a response, downstream to upstream | at most 12 cycles | 10 | sign-off bench check, whole partition run |
| Uplink rate, all ports busy | 2 flits per cycle | 2.000 | bench run `workload` |
| One port at full rate, reads at the 121-cycle link budget | 1 flit per cycle | 1.000 (writes 0.501) | bench run `fullrate` |
| Partition cells at synthesis (TAGS = 64) | about 33,000 | 35,175 | synthesis |
| Top cells of its own at synthesis | about 35,000 (estimate) | 71,291, because the merge staging is 8 ports x 8 slots x 320 bits in flops (20,480 of the top's 35,463 flops); the specification now plans 70,000 | sign-off size check, run of `make signoff` on commit ec432c3 |
| Cells of the whole design as placed | about 300,000 (estimate) | 528,219 in the routed layouts (134,299 of the top's own and 8 x 49,240 in the partitions), because the top is twice its estimate and hold repair added 42,879 buffers at the top and 8,161 in each partition; 409,865 at placement | count of the routed and placed DEF of commit ec432c3, fillers and taps left out |
| Router violations, partition / top | none | 0 / 0 | `make route` |
| Setup at SS after routing, partition / top | no negative slack | +12.3 / -12.5 ps (sign-off: partition +17.2 ps, top -18.6 ps on 317 endpoints) | flow's final report on extracted wires; sign-off slack check |
| Hold after routing, partition / top | no negative slack | +11.4 / +0.7 ps (sign-off: partition +10.1 ps; top func met, shift -17.1 ps at FF from `scan_in[32]`) | flow's final report on extracted wires; sign-off slack check |
| Flat timing, both levels, func SS setup / func hold SS, FF / shift hold SS, FF | no negative slack | -18.4 / +16.2, -0.5 / +6.6, -18.5 ps | `make flat-timing` |
| Flat slack against the partition budgets, all eight placements | none negative | 30,348 of 42,528 entries negative | `make budget-table` |
| Clock latency at the top's registers, SS / FF | port registers within 30 ps of the mean (sign-off clocks check) | 658 to 703 ps / 381 to 428 ps | `make flat-timing` |
| Partition utilization, routed | 64% | 62.9% on 76 x 214 um | `make targets` |
| Channels between partitions | at most 12 um | 6.0 um | `make targets` |
| SLVT share of cells, partition / top | at most 35% | 16.4% / 9.0% | `make targets` |
| Equivalence of the routed netlists with the RTL | proved | both levels equivalent | `make equivalence-final` in CI |
| Scan shift through every chain of the routed netlists | every chain shifts | partition: 4 chains, 8,237 of 8,237 flops; top: 40 chains, 35,463 of 35,463 own flops | `make scan-shift` |
| Four-state check, no unknown control output after reset | none unknown | none | `make xcheck` in CI |
| Testbench against sign-off's mutants, top / partition | 85% of 30, 70% of 20 in control logic | 96.7% and 95% / 96.7% and 95% | sign-off mutant check, commit 4bf0cb8 (run record "Third mutant runs"); each survivor is explained there |
| Coverage, top / partition | 90% of lines and branches | 100% and 97.3% / 100% and 98.2% | sign-off coverage check, commit 4bf0cb8; the assertion guards' counts have arms that a bench with clean resets never takes |
| Static IR drop, partition / top | 0.7% / 2.3% per rail | 0.51% VDD, 0.57% VSS / 2.06% VDD, 1.70% VSS | sign-off ir check, whole runs of `make signoff` |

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
| `make signoff` | both levels to GDS, the whole sign-off runs of both levels side by side, then the own checks and the hand-off views beside the top's run |
| `make handoff` | the hand-off views in `build/handoff`, checked against each other: the assembled GDS, the whole netlist with the parasitics of all eight copies and its read order, the constraints by mode, the abstracts and Liberty views of both levels, the budgets and budget table, the link pin order and the bump sites ([integration notes](doc/integration.rst)) |
| `make handoff-timing`, `make handoff-negative` | flat timing of the hand-off views alone against `make flat-timing`, and the hand-off checks on their bad inputs |
| `make checks`, `make checks-negative` | the own checks (four-state reset check, scan shift, flat timing, budget table, SLVT share, utilization, channels, the partition's grid landings on the macros' supply pins) and their bad inputs, which include a decoder that leaves one code position uncorrected against the errors run (`make bench-negative`) |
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
