Erinome-MXS integration notes
=============================

Erinome-MXS is placed four times in the memory host chip, once per quadrant,
with its upstream lanes facing the fabric and its eight downstream ports
facing the link layers in the PHY row below. It is one hard block of
740.016 x 309.96 um that contains eight copies of one hardened port
partition. This document tells you what the block expects from the chip
around it and which views you get. The ports, credits and registers are
specified in the Erinome-MXS interface document, and the floorplan, clocks
and budgets are derived in the Erinome-MXS specification.

Unless a section names another run, the figures below come from the routed
layouts of commit 0892191, built with ``make route THREADS=8``. They are the
layouts of commit 8445b5e with the top's port ECO, which makes 2,036 of the
top's cells on the partition ports' paths faster and buffers one partition
output pin, and the grid ECO, which widens power straps above M7. They will
change with the next layouts. Timing figures whose paths pass through a
register file are estimates, because the register files have a typical
timing model only.

Outline and pins
----------------

The eight partitions ``u_port0`` to ``u_port7`` stand in one row along the
south edge, west to east, each 2.16 um above the die edge. The top's own
logic fills the band above them, along the north edge.

.. list-table::
   :header-rows: 1

   * - Partition
     - x (um)
     - Partition
     - x (um)
   * - ``u_port0``
     - 11.280
     - ``u_port4``
     - 406.848
   * - ``u_port1``
     - 93.216
     - ``u_port5``
     - 488.832
   * - ``u_port2``
     - 175.200
     - ``u_port6``
     - 570.816
   * - ``u_port3``
     - 324.864
     - ``u_port7``
     - 652.752

The channels between neighbouring partitions are 6 um wide. The quadrant
PLL keep-out lies on the south edge between ``u_port2`` and ``u_port3``,
from x = 257.187 to 318.855 um and from the die edge up to y = 77.490 um
(a twelfth of the width and a quarter of the height). The block places no
cell in it and draws no shape in it on any layer from M1 to M9, so the
chip's PLL and its wires can use the whole area.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Pins
     - Edge
     - Layer
     - Placement
   * - ``dn_*`` of port p
     - south
     - M5
     - 648 pins directly below partition p, in the link layers' order
   * - ``up_*``, ``clk``
     - north
     - M5
     - 1,290 pins from x = 308.124 to 431.868 um, centered over the merge,
       with ``clk`` at x = 370.044 um
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - west
     - M4
     - 42 pins from y = 259.164 to 267.036 um
   * - ``scan_out``
     - east
     - M4
     - 40 pins from y = 259.356 to 266.844 um

Every pin is 0.024 um wide and 0.24 um deep, on a pitch of 0.096 um. The
block routes signals on M1 to M7 and carries power on M8 and M9, so no chip
wire can cross it.

Each link layer abuts the south edge under its own slice. Its 648 pins lie
within the 76 um of that slice, in this order from west to east:
``dn_req_valid``, ``dn_req_flit`` bits 0 to 319, ``dn_req_credit`` bits 0
to 3, ``dn_ready``, ``dn_rsp_valid``, ``dn_rsp_flit`` bits 0 to 319 and
``dn_rsp_credit``. The die pin of bit b of port p carries index
``320*p + b`` on the flit buses, ``4*p + b`` on ``dn_req_credit`` and ``p``
on the one-bit signals. The pin order file of the hand-off gives each pin's
name, layer and position.

.. list-table::
   :header-rows: 1

   * - Port
     - First pin x (um)
     - Last pin x (um)
   * - 0
     - 14.124
     - 84.012
   * - 1
     - 96.060
     - 165.948
   * - 2
     - 178.044
     - 247.932
   * - keep-out
     - 257.187
     - 318.855
   * - 3
     - 327.708
     - 397.596
   * - 4
     - 409.692
     - 479.580
   * - 5
     - 491.676
     - 561.564
   * - 6
     - 573.660
     - 643.548
   * - 7
     - 655.596
     - 725.484

Clock
-----

``clk`` enters at the north center and drives one tree at the top. The tree
reaches the top's registers and the clock pin of each partition, and each
partition has a tree of its own from its clock pin. Insertion delay is
counted from the block's ``clk`` pin, as ``make flat-timing`` measured it
across both levels with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - top registers, from / mean / to
     - 444.2 / 471.8 / 510.0
     - 296.8 / 321.5 / 354.6
   * - partition clock pins
     - 248.0 to 254.1
     - 167.3 to 179.4
   * - partition trees, clock pin to the registers' mean
     - 229.1 to 233.3
     - 149.2 to 151.1
   * - each partition's mean against the top's mean
     - +7.9 to +11.7
     - -3.6 to +7.1

Every port budget of the block counts from the mean arrival at its port
registers. Your clock tree must therefore treat the ``clk`` pin as a sink
whose registers are clocked 472 ps (SS) and 322 ps (FF) after the pin, and
clock the fabric's and the link layers' registers that face the block at that
time. Any offset between them and the block's mean arrival comes out of the
port delays below. The constraints assume that each input, ``clk`` included,
is driven by a BUFx2 cell.

Port budgets
------------

The block's own port delays are those of the specification, 300 ps on the
fabric ports, because the fabric's registers are across the quadrant, and
235 ps on the link ports, because the link layers abut the south edge. They are the
time that your side of each interface may take, counted from the mean clock
arrival at the block's port registers. Every port of the block is registered
next to its pin, so the rest of the cycle is spent on the pin's wire and
buffer alone.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` mode, input and output
     - ``shift`` mode
     - Output load
   * - ``up_*``
     - 300 ps
     - 3 ns
     - 8 fF
   * - ``dn_*``
     - 235 ps
     - 3 ns
     - 4 fF
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - not timed (``scan_in`` and ``scan_out`` are cut)
     - 3 ns
     - 4 fF

Hold is checked against a minimum delay of 0 at every port. ``rst_n`` has
no budget. It is bounded to 500 ps of wire into the first stage of the reset
synchronizer and has no hold check.

Inside the block each partition has port budgets of its own, so that one
abstract holds in all eight placements. They are derived from the port
station, a register stage fenced directly above each slice, which is the
same distance from every copy, and from the clock plan, which lets each
partition's registers stand up to 15 ps from the top's mean arrival at SS.
With the slow corner's delays derated by 5%:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the budget
     - ps
     - Used by
   * - station register, clock to output (DFFHQNx2, 8 fF)
     - 102
     - station inputs
   * - repeaters with up to 40 um of wire each (BUFx4), two stages
     - 116
     - station ports
   * - station register setup
     - 12
     - station outputs
   * - station clock against the top's mean arrival
     - 30
     - station ports
   * - partition registers against the top's mean arrival
     - 15
     - every port
   * - derate on the clock paths that the levels do not share
     - 15
     - every port
   * - top port buffer (SLVT) and 2 um of wire
     - 20
     - link ports

The two clock-plan lines enter the setup and the hold budget of every port
as 30 ps together. This gives the partition budgets below, as the
constraints of the partition hold them. The file ``mxs_port_budgets.csv`` of
the hand-off lists them for every port and mode.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - ``func`` max / min
     - ``shift`` max / min
   * - station inputs (``up_req_*``, ``up_rsp_credit``, ``cfg_*``)
     - 280 / 0 ps (278, rounded up)
     - 280 / 0 ps
   * - ``rst_n``
     - 250 / 0 ps
     - 250 / 0 ps
   * - station outputs (``up_ready``, ``up_req_credit``, ``up_rsp_*``,
       ``status_*``)
     - 190 / -55 ps (188, rounded up)
     - 190 / -55 ps
   * - link inputs and outputs (``dn_*``)
     - 285 / -30 ps (235 + 20 + 30)
     - 3,040 / -30 ps
   * - ``scan_en``, ``scan_in`` / ``scan_out``
     - 250 / 0, 160 / 0 ps
     - 4,000 / 0 ps

``rst_n`` keeps 250 ps, because it comes from the top's reset pipeline and
the partition's reset fan-out leaves it 20 ps. The station outputs hold
55 ps past the edge, 25 ps for the station register's hold time at the fast
corner and its clock offset and 30 ps for the clock plan. The link ports
keep the clock plan's 30 ps of hold on both sides, because a die pin has no
delay of its own to spend.

The budget table of the hand-off gives, for every partition port in all
eight placements, the flat slack against these budgets, counted from the
register that the top's constraints take as the mean arrival
(``g_lane[1].u_lane.g_entry[4].flit[13]``). 2,478 of its 42,528 entries are
negative, so the budgets do not yet hold in every placement. In ``shift``
mode most are ``dn_req_flit`` setup (1,945 entries, at most -16.6 ps), where
the shift budget leaves the top 40 ps against the 50 ps of the functional
one. In ``func`` mode the worst are ``dn_req_flit`` setup (-6.6 ps, 388
entries, 320 of them at ``u_port3``) and ``up_rsp_flit`` hold (-5.5 ps). The
top's port buffers in the strip and its drivers of the partition's inputs
were made faster where that mends a negative margin and leaves each bus's
hold margin as it was; every ``up_req_flit`` and ``up_rsp_valid`` entry is
met.

Resets and the peers
--------------------

``rst_n`` is asynchronous and active low, and you may assert it with the
clock running. Inside the block it passes a two-stage synchronizer and a
pipelined reset tree, so the block's readies fall and rise a few cycles after
``rst_n`` does. The minimum low time is given in the interface document,
section "Reset".

``up_ready`` faces the fabric and ``dn_ready[p]`` faces link layer p. Each
is low while the logic behind it is in reset or, for a port, in a link
restart. The credit rule is the same on every interface, and the interface
document gives its counts in section "Credits and ready":

- A receiver grants its initial credits after each rise of the ready that
  faces the sender, and none while that ready is low.
- A sender starts with no credits and drops all that it holds while the
  ready is low.
- While ``dn_ready[p]`` is low, link layer p also drops every request of
  that port that it has not answered. It must act on a fall within 8 cycles,
  because a link restart holds the ready low for 16.

The block has no ready input. A fabric that is reset on its own must reset
the block with it. A link layer that is reset on its own is brought back by
a link restart of its port.

Scan
----

The block has 40 scan chains, each inside one level. Chains 4p to 4p+3 run
through partition p and chains 32 to 39 through the top's own flops. The
chains enter on ``scan_in`` at the west edge and leave on ``scan_out`` at
the east edge. Shift runs at 100 MHz with ``scan_en`` held high, and the
``shift`` mode's constraints time it at both corners.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
   * - 0 to 31 (partitions)
     - 2,059 or 2,060
   * - 32 to 39 (top)
     - 4,447 or 4,448

A load therefore takes 4,448 shift cycles, 44.5 us. Each scan flop has only
an inverting output, so a chain inverts the pattern once per flop. The chain
lengths are those of ``make scan-shift`` on the layouts of commit 0892191,
which shifted every chain of both routed netlists.

Power
-----

The top carries VDD and VSS on M9 straps and is fed at bump sites on them,
no more than 40 um apart per rail. The hand-off's ``erinome_mxs_bump_sites.txt``
lists each site with the extent of its 16 um pad along the strap. The
analysis feeds each site as ideal supply points along the strap under its
pad, so your package must hold the supply at those points.

.. list-table::
   :header-rows: 1

   * - Rail
     - Sites
     - Columns (x, um)
     - Rows (y, um)
   * - VDD
     - 150
     - 19, from 14 to 734 every 40
     - 8, from 299.96 down every 40
   * - VSS
     - 132
     - 19, from 4 to 724 every 40
     - 7, from 279.96 down every 40

Sites over the keep-out are left out. The static drop of 3% per rail
(18.9 mV at 0.63 V) is shared between the levels, because the drop inside a
partition adds to the drop of the top's grid above it:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured, VDD / VSS
   * - partition
     - 0.7%
     - 0.555% / 0.714% (a miss)
   * - top
     - 2.3%
     - 2.16% / 2.06%

The measured drops are those of sign-off's ir check, in the partition's
whole run and in the top's power and ir run on commit 0892191, which
followed it. They rest on the specification's analysis power of 1.8 mW for
each 128x64 register file and 1.3 mW for each 64x64 one. The top's analysis
counts each partition copy at the partition's own power (129.4 mW), so the
top draws 1,087.8 mW in all.

Hand-off views
--------------

``make handoff`` builds both levels to GDS if they are not current, and
writes the views to ``build/handoff`` with a ``SHA256SUMS`` list of the
files. It then checks the views against each other (``handoff check``
below) and fails if a check does.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Contents
     - Check
   * - ``erinome_mxs.gds``
     - The top merged with the eight partition copies and the cell layouts.
       The register files have no layout in the kit, so their cells are
       empty and each partition's grid landings on their supply bars stand
       alone.
     - handoff check (eight copies inside the die and apart, 96 empty
       register-file cells and no other, every shape inside the LEF
       outline, the keep-out clear), and sign-off's drc and lvs checks of
       the top
   * - ``erinome_mxs_flat.v``
     - One netlist of the whole design, the partition's module followed by
       the top's
     - handoff timing, and the equivalence of both routed netlists with the
       RTL (``make equivalence-final``)
   * - ``erinome_mxs_flat.spef``
     - The parasitics of the top and of all eight partition copies, under
       their hierarchical names. The kit's extraction rules have one RC
       corner, so this file serves SS and FF alike.
     - handoff timing
   * - ``erinome_mxs_flat.tcl``
     - The read order for flat timing: the libraries of the corner, the
       netlist, the constraints of the mode and the parasitics
     - handoff timing
   * - ``constraints/erinome_mxs.MODE.CORNER.sdc``
     - The top's constraints in ``func`` and ``shift`` mode at SS (slow)
       and FF (fast), as the timer holds them in the flat sessions, with the
       register that the port budgets count from named
     - handoff timing
   * - ``constraints/source/``
     - The constraints of both levels as written. They read the sign-off
       command's helper for the mean clock arrival, which the chip's flow
       does not have.
     - sign-off's sdc, constrained and exceptions checks
   * - ``mxs_port.lef``, ``mxs_port_slow.lib``, ``mxs_port_typical.lib``,
       ``mxs_port_fast.lib``
     - The partition abstract and its timing views at SS, TT and FF. Each
       view carries a note of how many of its port paths start or end at a
       register file, and those arcs are estimates.
     - handoff check (pins equal to the netlist module's, outline equal to
       the GDS cell's, every view noted)
   * - ``erinome_mxs.lef``, ``erinome_mxs_slow.lib``,
       ``erinome_mxs_typical.lib``, ``erinome_mxs_fast.lib``
     - The top's abstract and its timing views at SS, TT and FF, written as
       the partition's are, in ``func`` mode
     - handoff check (pins equal to the netlist module's, outline equal to
       the GDS top's)
   * - ``mxs_port_budgets.csv``
     - The partition's port budgets by mode, one row per port
     - the same at both corners (``make budget-table``)
   * - ``budget_table.csv``, ``budget_table.rst``
     - Flat slack against budget at every partition port in all eight
       placements, per mode and corner
     - ``make budget-table``, which fails while an entry is negative
   * - ``erinome_mxs_link_pins.csv``
     - For each port and bit, the die pin's name, the partition signal,
       layer and position, in the link layers' order, with the keep-out in
       its place in the row
     - pin order (every pin directly below its partition pin, in the
       partition's order, none in the keep-out)
   * - ``erinome_mxs_pins.csv``, ``mxs_port_pins.csv``
     - Every pin of each level, edge by edge
     -
   * - ``erinome_mxs_bump_sites.txt``
     - The top's bump sites with their pads
     - sign-off's ir check reads the same sites

``handoff check`` is ``scripts/check_handoff.py``, which ``make handoff``
runs and ``make handoff-check`` runs alone. ``make handoff-timing`` times the
hand-off views in four sessions of their own, ``func`` and ``shift`` at SS
and FF, that read only the hand-off files and the kit's libraries, and fails
unless each gives the figures of ``make flat-timing``, to the 0.1 ps to which
they are printed. It compares the worst and total slack for setup and hold,
the clock arrivals of every level and the slack at each of the 10,632
partition pins. ``make handoff-negative`` shows each
of these checks failing on a bad input: an abstract that has lost a pin,
parasitics that load ``u_port5`` with half as much capacitance again, and
two link pins that have traded places.

To time the whole design in your own session, set ``kit`` to the
``lib/NLDM`` folder of the ASAP7 platform, ``corner`` to ``slow`` or
``fast`` and ``mode`` to ``func`` or ``shift``, and source
``erinome_mxs_flat.tcl``.

Results on the layouts of commit 0892191 (``make handoff`` and ``make
handoff-timing``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - handoff timing, ``func`` SS / FF
     - same figures as flat timing: setup +2.9 / +175.8 ps, hold +10.8 /
       +5.6 ps
   * - handoff timing, ``shift`` SS / FF
     - same figures as flat timing: setup +349.6 / +426.7 ps, hold +10.8 /
       +5.6 ps
   * - handoff check
     - passes
   * - pin order
     - passes, 8 ports of 648 pins
   * - partition views
     - no port path starts or ends at a register file, so no arc rests on
       their model
   * - sign-off drc and lvs of the top
     - drc passed (465 of the die's 2,325 windows, as the command samples),
       lvs passed, on the layouts of commit 0892191
