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
0892191): the eight partitions in one row along the south edge, the PLL
keep-out between `u_port2` and `u_port3`, the port stations in their fences
above the partitions and the band of top logic along the north edge.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size
with no router violation, the partition is at the locked outline (782 rows,
75.978 x 211.14 um, 16,042 um2), and the top buffers each of its 5,184 link
ports in a strip of rows under the partitions. Both clock trees follow the
clock tree plan of the specification, and the partition's port budgets carry
the plan's offset and the derate on the clock paths that the levels do not
share. The routed repair also repairs hold in the shift mode.

The layouts of commit 0892191 (built with `make route THREADS=8`) hold the
uplink arbiter that pairs the requesters with the most quota (run record
"Uplink arbiter pairing") and the top's clock delay chains chosen in flat
sessions of both levels (run record "Partition clock chains searched in
flat timing"). A port ECO then makes the top's cells on the partition ports'
paths faster where a flat trial shows that the change mends a negative
budget margin and leaves every bus's hold margin as it was: 2,025 link
output port buffers take `BUFx3` SLVT, 11 drivers of `up_req_flit` take
`INVx3` or `BUFx3` SLVT, and `u_port6/up_rsp_valid` gets a buffer at the
pin (run record "Port cells mended by a routed ECO"). A grid ECO lays 2.0 um
stretches over the M8 and M9 straps above the partitions (run record "Top
drop with the partitions' power"). The partition's layout is that of commit
50e2b34. The routed repair's threshold trim of the chains is kept out of the
build in `flow/retired/view_chain_trim.tcl`, and runs at commit a99a238. The
figures below are those of commit 0892191 unless they name another.

- The partition's whole sign-off run passed 28 checks, goals and record
  among them. Its ir check misses on VSS (0.714% against 0.7%, at a macro
  clock buffer beside a leaf buffer of the register tree; VDD 0.555%). Its
  mutant check caught 29 of 30 and 19 of 20 in control logic, and coverage
  is 100% of lines and 98.2% of branches.
- The top was judged by runs of its sign-off checks in groups, after the
  partition's whole run, whose power the top counts for each copy.
  Slack passes every item in both modes at every corner (setup +7.7 ps at
  SS, hold +4.9 ps at FF), and electrical, corners, parasitics, power
  (1,087.8 mW, each partition copy at the partition's 129.4 mW) and ir
  (2.16% VDD at `u_port3`, 2.06% VSS, against 2.3%) pass. drc (465 of
  2,325 windows), size, structure, equiv, rtl, crossings, gatesim, bench,
  goals and record pass. levels is open, because the partition's run is
  open on its ir row. Placement gives no verdict on its legal item (the
  tool row, 892 >= 868, tried again on these layouts).
  lvs, routing, grid and macros pass. clocks, constrained, sdc and
  exceptions had not ended when this was written, so they are not judged on
  these layouts; they passed on the layouts of commit a99a238.
  lock, design, bench, coverage (99.7% of lines, 97.3% of branches) and
  mutants (28 of 30, 19 of 20) passed in the function runs of a CI run of
  commit 0892191.
- The flow's final report gives the top setup +2.1 ps at SS and hold
  +7.5 ps at FF (shift mode +5.6 ps), and the partition +2.9 ps and
  +11.9 ps.
- Flat timing of both routed levels passes in both modes (func setup +2.9 ps
  at SS, hold +10.8 ps at SS and +5.6 ps at FF). Every partition's registers
  stand within the clock tree plan of the top's mean, +7.9 to +11.7 ps at SS
  and -3.6 to +7.1 ps at FF. 2,478 of the 42,528 budget-table entries are
  negative, so exit criterion 2 is not met: `dn_req_flit` setup in the shift
  mode (1,945, at most -16.6 ps) and in the func mode (388, at most
  -6.6 ps), `up_rsp_flit` hold (124, at most -5.5 ps) and 21 entries of the
  other link outputs. Both routed netlists are equivalent to the RTL, and
  every scan chain of both shifts.

The testbench meets both latency bounds and the two-flit uplink rate
(criterion 3). One-flit responses of two ports that meet on `dn_rsp_flit`
leave in the same cycle on both uplink lanes, each in the 9 cycles that it
takes alone. With all nine uplink requesters busy, each gets its weight's
share within 0.001 flits per cycle, at equal weights and at three sets of
unequal weights, and the testbench holds each to 3% of it. Its errors run
writes soft errors into the register-file models at every code position of
both queues. Every miss is
listed in `signoff/pending` with its figure and cause. `make signoff` was not
run as one command on these layouts, and no release was made.

## Targets and results

Each figure names the commit whose layouts made it. Commit 0892191 is the
last build whose layouts sign-off judged.

| Target | Specification | Measured | Made by |
|---|---|---|---|
| Request latency, upstream to downstream | at most 10 cycles | 8 | sign-off bench check, whole partition run |
| First flit of a response, downstream to upstream | at most 12 cycles | 10 | sign-off bench check, whole partition run |
| Uplink rate, all ports busy | 2 flits per cycle | 2.000 | bench run `workload` |
| Uplink shares, all nine requesters busy | in proportion to the weights | each within 0.001 flits per cycle of 2 w / S at equal weights, at port weights 1 to 8 with 2 for the switch, at 4, 8, 1, 8, 11, 1, 14, 2 with 4, and at 15 with 8 (port 0 at 1 to 8: 0.053) | bench run `ordering`, commit 9d8d167 |
| One port at full rate, reads at the 121-cycle link budget | 1 flit per cycle | 1.000 (writes 0.501) | bench run `fullrate` |
| Partition cells at synthesis (TAGS = 64) | about 33,000 | 35,175 | synthesis |
| Top cells of its own at synthesis | about 35,000 (estimate) | 74,739, because the merge staging is 8 ports x 8 slots x 320 bits in flops (20,480 of the top's 35,578 flops); the specification now plans 70,000 | synthesis, commit a99a238 |
| Cells of the whole design as placed | about 300,000 (estimate) | 528,219 in the routed layouts (134,299 of the top's own and 8 x 49,240 in the partitions), because the top is twice its estimate and hold repair added 42,879 buffers at the top and 8,161 in each partition; 409,865 at placement | count of the routed and placed DEF of commit ec432c3, fillers and taps left out |
| Router violations, partition / top | none | 0 / 0 | `make route` |
| Setup at SS after routing, partition / top | no negative slack | +2.9 / +2.1 ps (sign-off: both pass, top +7.7 ps) | flow's final report on extracted wires, layouts of commit 0892191; sign-off slack check |
| Hold after routing, partition / top | no negative slack | +11.9 / +7.5 ps, shift mode +11.9 / +5.6 ps (sign-off: both pass, top +4.9 ps in both modes) | flow's final report on extracted wires, commit 0892191; sign-off slack check |
| Flat timing, both levels, func SS setup / func hold SS, FF / shift hold SS, FF | no negative slack | +2.9 / +10.8, +5.6 / +10.8, +5.6 ps | `make flat-timing`, commit 0892191 |
| Flat slack against the partition budgets, all eight placements | none negative | 2,478 of 42,528 entries negative (1,945 of them `dn_req_flit` setup in the shift mode, at most -16.6 ps); every `up_req_flit` and `up_rsp_valid` entry met | `make budget-table`, commit 0892191 |
| Clock latency at the top's registers, SS / FF | the clock tree plan: mean at most 500 / 340 ps, partitions' registers within 15 / 10 ps of it | 444 to 510 ps, mean 472 / 297 to 355 ps, mean 322; partitions +7.9 to +11.7 ps at SS and -3.6 to +7.1 ps at FF | `make flat-timing`, commit 0892191 |
| Partition utilization, routed | 64% | 63.4% (10,061 um2 of cells on the 15,878 um2 core of 75.978 x 211.14 um, die 16,042 um2 against the goal of 16,050) | flow's final report, floorplan check, commit 50e2b34 |
| Channels between partitions | at most 12 um | 6.0 um | `make targets` |
| SLVT share of cells, partition / top | at most 35% | 13.5% / 15.2% | `make targets`, commit 0892191 |
| Equivalence of the routed netlists with the RTL | proved | both levels equivalent | `make equivalence-final`, commit 0892191, and in CI |
| Scan shift through every chain of the routed netlists | every chain shifts | partition: 4 chains, 8,237 of 8,237 flops; top: 40 chains, 35,578 of 35,578 own flops | `make scan-shift`, commit 0892191 |
| Four-state check, no unknown control output after reset | none unknown | none | `make xcheck` in CI |
| Testbench against sign-off's mutants, top / partition | 85% of 30, 70% of 20 in control logic | 93.3% and 95% / 96.7% and 95% | sign-off mutant check, in the function runs of a CI run of commit 0892191 (top) and the partition's whole run on its layouts; each survivor is explained in the run records |
| Coverage, top / partition | 90% of lines and branches | 99.7% and 97.3% / 100% and 98.2% | sign-off coverage check, in the function runs of a CI run of commit 0892191 (top) and the partition's whole run on its layouts; the top's three lines never reached are the merge's turn for grants without quota, which the arbiter cannot make; the assertion guards' counts have arms that a bench with clean resets never takes |
| Static IR drop, partition / top | 0.7% / 2.3% per rail | 0.55% VDD, 0.71% VSS (fails) / 2.16% VDD, 2.06% VSS with each partition copy at its own 129.4 mW | sign-off ir check, partition whole run, then the top's power and ir run, commit 0892191 |

## Using the repository

You need the installed sign-off command `signoff`, which judges every
result, and the EDA tools listed in [tools/README.rst](tools/README.rst),
together with OpenROAD, Yosys, Verilator and KLayout and the ASAP7 platform
of the installed OpenROAD flow (`FLOW_HOME`).

The test command, which CI runs, is:

    make test

It runs sign-off's lock, design, testbench and mutant checks on both levels,
then synthesis, placement, clock trees, routing and the routed repair of both
levels at full size with the top's grid ECO, the floorplan check on the placed levels and on the
routed partition with its negative cases, sign-off's early checks on each
placed layout, the route check with its negative cases, the equivalence of
both routed netlists with the RTL, the four-state reset check, and the record
check, which fails a `runs/signoff.csv` whose top power is below its eight
partition copies' recorded power, with its negative case. The route
check allows no router violation, and a negative setup or hold figure of
either mode at SS or FF only under a row of `signoff/pending` that names its
check, mode and corner (`erinome_mxs:slack:setup/func/SS`) with a figure that
it does not exceed.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make place`, `make route` | both levels to placement, or to GDS |
| `make signoff` | both levels to GDS, the partition's whole sign-off run, then the top's whole run with the own checks and the hand-off views beside it. The top's power counts each partition copy at the power of the partition's run in `build/signoff/mxs_port`, and its levels check needs that run, so judge the partition first when you run the top's checks by hand too |
| `make check-record`, `make check-record-negative` | the recorded sign-off figures against each other, and that check on its bad input |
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
