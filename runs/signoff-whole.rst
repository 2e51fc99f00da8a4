Whole sign-off runs
===================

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
