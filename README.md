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

![Placed top level](doc/images/erinome_mxs_placed.png)

The picture shows the placed top level (`make place`, commit d8573bb): the
eight partitions in one row along the south edge, the PLL keep-out between
`u_port2` and `u_port3`, and the band of top logic along the north edge.

## Status

The design is **not signed off**. The RTL of both levels is complete and
passes its testbench, and both levels are placed on their designed
floorplans at 0.6667 ns. The testbench catches 63% of sign-off's drawn
mutants at the top and 83% in the partition, against the 85% required, so
the mutant checks stand open in `signoff/pending` with their figures. The
clock trees, routing, GDS and the whole sign-off runs of both levels are the
next work.

## Targets and results

| Target | Specification | Measured | Made by |
|---|---|---|---|
| Request latency, upstream to downstream | at most 10 cycles | 8 | bench run `latency`, commit 49d2c87 |
| First flit of a response, downstream to upstream | at most 12 cycles | 10 | bench run `latency`, commit 49d2c87 |
| Uplink rate, all ports busy | 2 flits per cycle | 2.000 | bench run `workload`, commit 49d2c87 |
| One port at full rate, reads at the 121-cycle link budget | 1 flit per cycle | 1.000 | bench run `fullrate`, commit 49d2c87 |
| Partition cells (TAGS = 64) | about 33,000 | 35,331 | synthesis, `runs/synthesis-trial.rst` |
| Top cells of its own | about 35,000 (70,000 in the limits) | 71,299 | synthesis, commit 144872c |
| Setup at SS after placement, partition / top | WNS no worse than -33 ps | +31.0 / +31.1 ps | `make place`, `runs/placement-trial.rst` |
| Partition utilization | 64% | 64.1% with tree and hold room (61.8% placed) | floorplan check, commit 144872c |
| Channels between partitions | at most 12 um | 6.0 um | floorplan check, commit 144872c |
| SLVT share of cells, partition / top | at most 35% | 16.4% / 6.0% | placement, commit 144872c |
| Trial global route of the top | no overflow | 0% (tightest gcell 102%) | `make place`, commit 144872c |
| Setup and hold with parasitics, both corners, flat | no negative slack | not yet run | |
| Static IR drop, partition / top | 0.7% / 2.3% | not yet run | |
| Testbench against sign-off's mutants, top / partition | 85% of 30 and 70% of 20 in control logic | 63% and 60% / 83% and 65% | `make test`, commit 3a5d0d5 |
| Four-state check, no unknown control output after reset | none unknown | 0 of 1,196 cycles | `make xcheck`, commit 3a5d0d5 |
| Scan shift through every chain, partition / top | every chain shifts | 4 chains of 2,059 to 2,060 flops / 8 chains, 35,463 flops | `make scan-shift` on the placed levels |
| Sign-off at both levels | SIGNOFF PASS | lock, design, bench and early checks pass | `make test`, commit 3a5d0d5 |

## Using the repository

You need the installed sign-off command `signoff`, which judges every
result, and the EDA tools listed in [tools/README.rst](tools/README.rst),
together with OpenROAD, Yosys, Verilator and KLayout and the ASAP7 platform
of the installed OpenROAD flow (`FLOW_HOME`).

The test command, which CI runs, is:

    make test

It runs sign-off's lock, design, testbench and mutant checks on both levels,
synthesis and placement of both levels at full size, the floorplan check and
its negative cases, and sign-off's early checks on each placed layout.
Other targets: `make bench` runs every testbench run in Verilator,
`make place` synthesizes and places both levels, and `make model` runs the
protocol models. Build output goes to `build/`, which you can make a link to
a cache folder.

## Documents

- [Specification](doc/specification.rst): levels, pipeline, clocks, floorplan and budgets.
- [Interface](doc/interface.rst): ports, header, credits, registers and ordering.
- [Design review](doc/design_review.rst): the faults found in the plan and the tests that cover them.
- [Protocol models](doc/protocol_models.rst): what the models check and what they found.
- [Runs](runs/): the run table and a record of each run that decided something.
