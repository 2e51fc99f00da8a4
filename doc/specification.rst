Erinome-MXS specification
=========================

Erinome-MXS is the eight-port memory expander switch of one quadrant of the
memory host chip. Requests from the fabric arrive on two upstream lanes, are
steered by one 3-bit field of their port path to one of eight downstream
ports, and leave toward a link layer. Responses come back from the link
layers, are put in order per port, and merge onto the two uplink lanes at two
flits per cycle, a 4:1 taper against the eight ports. The design is built in
ASAP7 at 1.5 GHz (SS, 0.63 V, 100 C) as a top level with eight copies of one
hardened port partition.

What you can see at the ports and in the configuration registers is given in
the Erinome-MXS interface document. This document covers how the switch is
built, and derives its main sizes and margins. Figures marked as estimates
rest on cell-count estimates, on the macros' single abstract timing view, or
on a trial layout that has not been run yet, and are replaced by measured
figures as the flow produces them.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 26 24

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Macros
   * - top
     - ``erinome_mxs``
     - 1
     - 70,000 of its own (35,000 in the requirements)
     - none
   * - partition
     - ``mxs_port``
     - ``u_port0`` to ``u_port7``, west to east
     - 33,000 each
     - 6 ``fakeregfile_64x64``, 6 ``fakeregfile_128x64``

The sizing parameter is ``TAGS``, the number of tags per port, with a default
of 64 in the RTL. The top instantiates the partition without overrides. Any
value from 32 to 64 is accepted. At 32 the round trip that holds full rate
halves and about 38% of the partition's cells go (estimate). The first
synthesis counts cells, and ``TAGS`` is then set to come nearest 33,000 cells
per partition.

The top is planned at 70,000 cells of its own, twice the requirements'
estimate, because most of it is flops that the function needs. The merge's
staging buffers alone hold 8 ports x 8 slots x 320 bits, 20,480 flops, and
the lane, route, station and output registers about 15,000 more. The first
synthesis gave 70,971 cells, and the frozen RTL gives 71,291 in sign-off's
size check. With the partitions at about 35,000 cells each, the whole design
is about 350,000 cells at synthesis, against about 300,000 in the
requirements, before placement and hold repair add their buffers.

The top contains these units:

- ``mxs_lane_input`` (two instances) holds the lane input register and the
  8-entry lane buffer, and returns request credits to the fabric.
- ``mxs_router`` decodes the header, checks hops and opcode, admits requests
  against the per-port and per-class counts, arbitrates between the lanes
  for one port, and refuses requests with an error response.
- ``mxs_port_station`` (eight instances) registers the request and response
  buses, the credits, and the ``cfg_`` and ``status_`` signals directly above
  each partition.
- ``mxs_merge`` holds an 8-flit staging buffer per port, the weighted arbiter
  over nine requesters (the eight ports and the top's own responses), and
  the two uplink output registers.
- ``mxs_config`` holds the configuration registers and error counters and
  makes the answers to configuration accesses.
- ``mxs_reset_sync`` holds the two-stage reset synchronizer and the
  pipelined reset tree to the partitions.

The partition contains these units:

- ``mxs_egress_queue`` keeps a shared 64-entry request queue in the six 64x64
  macros, with a linked list per class and a free list in flops. Its
  scheduler picks, round robin over the classes, a class with a head flit, a
  link credit for that class and a free tag. Each request is written to the
  macros and read back, with no bypass.
- ``mxs_tag_tracker`` holds ``TAGS`` tags in flops. Each tag keeps the
  requester's tag, the class, the expected and arrived response flits, a
  2-bit generation and a timeout counter. An age matrix orders the tags by
  allocation, and the oldest-ready select finds the oldest complete tag in one
  cycle.
- ``mxs_reorder_buffer`` keeps two flits per tag in the six 128x64 macros,
  addressed by tag index and flit index, and feeds a six-flit skid buffer at
  the partition output register.

Shared leaf modules each sit behind a wrapper of their own:
``mxs_sram_64x64`` and ``mxs_sram_128x64`` for the macros,
``mxs_secded_encode`` and ``mxs_secded_decode``, ``mxs_clock_gate`` and
``mxs_sync``. The package ``mxs_pkg`` holds the flit width, the header field
positions, the opcodes and the error codes.

Partition ports
~~~~~~~~~~~~~~~

Each partition port is registered next to its pin, and the top reaches each
partition only through its port station. The ``dn_`` ports have the same
meaning as the top's ports of the same names for one port.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 57

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock, and synchronous active-low reset from the reset tree.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan enable and the partition's four chains.
   * - ``up_ready``
     - out
     - 1
     - The partition is out of reset and not in a link restart.
   * - ``up_req_valid``, ``up_req_flit``
     - in
     - 1, 320
     - Request from the router, already steered.
   * - ``up_req_credit``
     - out
     - 4
     - Pulse on bit c when a class-c flit is read out of the egress queue.
   * - ``up_rsp_valid``, ``up_rsp_flit``
     - out
     - 1, 320
     - Response toward the merge.
   * - ``up_rsp_credit``
     - in
     - 1
     - Pulse when a merge staging slot is granted or freed.
   * - ``cfg_port_enable``
     - in
     - 1
     - The port's ``port_enable`` bit.
   * - ``cfg_tag_timeout``
     - in
     - 8
     - ``tag_timeout``, in units of 16 cycles.
   * - ``cfg_inject_egress``, ``cfg_inject_reorder``
     - in
     - 1, 1
     - One-cycle pulse that arms an injection into that queue.
   * - ``cfg_inject_word``, ``cfg_inject_double``
     - in
     - 3, 1
     - Word and kind of the injection, sampled with the pulse.
   * - ``status_egress_corrected``, ``status_egress_uncorrectable``,
       ``status_reorder_corrected``, ``status_reorder_uncorrectable``,
       ``status_timeout``, ``status_stale``, ``status_quarantine``
     - out
     - 1 each
     - One-cycle event pulses for the error counters.
   * - ``dn_ready``, ``dn_req_valid``, ``dn_req_flit``, ``dn_req_credit``,
       ``dn_rsp_valid``, ``dn_rsp_flit``, ``dn_rsp_credit``
     - out, out, out, in, in, in, out
     - 1, 1, 320, 4, 1, 320, 1
     - The port's link interface.

Inside the switch the credit rule of the interface document applies as well.
The merge grants its 8 staging slots to a partition as pulses on
``up_rsp_credit`` after each rise of that partition's ``up_ready``, and one
more for each slot freed. Once begun, the merge's 8 initial pulses continue
even if the partition's ``up_ready`` falls again, because step 1 of a link
restart waits for all 8. The router keeps an occupancy count per port and
class, holds it at zero while the partition's ``up_ready`` is low, and
decrements it on each ``up_req_credit`` pulse. The top raises its own
``up_ready`` once it is out of reset and all eight partitions have raised
theirs since the reset.

A partition starts a link restart when ``cfg_port_enable`` rises while it is
running, and ignores a rise during a restart. The router holds the port out
of use for 4 cycles after a rise of its ``port_enable`` bit, the time in which
a restart that the partition begins lowers ``up_ready`` at the router, and
then follows that ``up_ready``. A partition lowers ``up_ready`` at once, so the router refuses requests for the port and holds
its counts at zero, and its egress scheduler stops. It then waits until no tag
is active, its read pipeline and skid buffer are empty, and all 8 merge
credits are back. The merge keeps taking the port's flits and returning
credits while that ``up_ready`` is low. The partition then holds ``dn_ready``
low for 16 cycles, discards the requests still queued, frees the quarantined
tags, drops its link and merge credits, and raises both readies together. A
power-up reset enters the same 16 low cycles with everything empty.

Pipeline
--------

All ports have the same pipeline, so no latency depends on the slice. Cycle 0
is the cycle in which the flit is on the input port.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Request path, register that holds the flit
   * - 0
     - none, the flit is on ``up_req_flit``
   * - 1
     - lane input register (top, north center)
   * - 2
     - route register, after decode, admission and lane arbitration
   * - 3
     - port station above the slice
   * - 4
     - partition input register, encoded and written to the egress queue at
       the end of the cycle
   * - 5
     - none, the scheduler picks a class, allocates a tag and presents the
       read address
   * - 6
     - none, the macros drive their read data
   * - 7
     - read data register, decoded
   * - 8
     - downstream output register, on ``dn_req_flit``

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - One flit
     - Read, flit 0
     - Response path, register that holds the flit
   * - 0
     - 0
     - none, the flit is on ``dn_rsp_flit`` (flit 1 follows in cycle 1)
   * - 1
     - 1
     - partition input register, encoded and written to the reorder buffer,
       tracker updated
   * - 2
     - 3
     - none, the oldest-ready select registers the chosen tag
   * - 3
     - 4
     - none, the chosen tag is the read address
   * - 4
     - 5
     - none, the macros drive their read data
   * - 5
     - 6
     - read data register, decoded, requester's tag restored
   * - 6
     - 7
     - skid buffer head, in the partition output register
   * - 7
     - 8
     - port station above the slice
   * - 8
     - 9
     - merge staging register, granted at the end of the cycle
   * - 9
     - 10
     - uplink output register, on ``up_rsp_flit``

A read is selected only when both its flits are held, so its first flit
leaves one cycle later than a one-flit response. The budgets against the
specification's bounds are as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Path
     - Planned
     - Bound
     - Spare
   * - request
     - 8
     - 10
     - 2
   * - one-flit response
     - 9
     - 12
     - 3
   * - first flit of a read
     - 10
     - 12
     - 2

The spare cycles leave room for one more station on the east-end run to the
merge if placement needs it. The macros' 218 ps read access is registered
before the decoder, so neither path decodes in the same cycle as a macro read.

Merge staging depth
~~~~~~~~~~~~~~~~~~~

A partition spends a merge credit when a flit leaves its skid buffer, and
the merge returns it when the flit's staging slot is granted. Worked through
for one flit that leaves the partition in cycle 6:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 6
     - flit on the partition output register, credit spent
   * - 7
     - flit in the port station
   * - 8
     - flit in the staging slot, granted at the end of the cycle
   * - 9
     - slot free, credit pulse in the merge's output register
   * - 10
     - credit pulse in the port station
   * - 11
     - credit pulse in the partition input register
   * - 12
     - the next flit that uses this credit can be on the partition output

A credit comes back for reuse 6 cycles after it is spent, so one port needs
6 slots to send one flit per cycle alone. The staging buffer holds 8, which
covers one added station in each direction (2 more cycles) should the east
end need them.

Skid buffer depth
~~~~~~~~~~~~~~~~~

The oldest-ready select picks a tag only while the skid buffer has room for
the flits already reserved plus all flits of the new response. Room is
reserved at selection and released as a flit leaves the skid buffer, which is
seen by the select one cycle later. A read selected in cycle s has its flits
on the partition output in cycles s+4 and s+5, so its room is free again for
a selection in cycles s+5 and s+6.

At full rate a port sends one two-flit read every 2 cycles, so selections
fall in cycles 0, 2, 4 and so on. At the selection in cycle 2k the reads of
cycles 2k-2 and 2k-4 still hold their room: the read of cycle 2k-4 leaves in
cycles 2k and 2k+1. That is 4 flits reserved, and the new read needs 2 more,
so the skid buffer is 6 flits deep. With 4 flits the select must wait until
the read of cycle 2k-4 has left, so it can only select every 3 cycles and the
port sends two thirds of a flit per cycle. Reserving less than the whole
response at selection would let the second flit of a read arrive at a full
skid buffer and be lost.

Tag round trip and full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port holds one response flit per cycle for a stream of reads when each
tag's round trip, from the cycle it is allocated to the first cycle it can be
allocated again, is at most 128 cycles, because 64 tags times two flits is 128
flits. The port spends part of that round trip itself:

- A tag allocated in cycle a (cycle 5 of the request path) has its request on
  ``dn_req_flit`` in cycle a+3.
- The last response flit is on ``dn_rsp_flit`` in cycle a+3+L, where L is the
  link round trip.
- The tag is released, and can be allocated again, in cycle a+3+L+4.

The tag round trip is L + 7 cycles, so the port's own share is 7 cycles and
the link round trip budget is 128 - 7 = 121 cycles. The share was measured on
the partition RTL with a directed simulation that sustained one flit per cycle
up to a link round trip of 121 cycles and 0.992 flits per cycle at 122. The
testbench tests full rate with the link round trip at exactly the budget.

Note that the index can be allocated again before the read reaches the read
data register. The requester's tag, the class and the expected response
therefore travel with the read down the pipeline, and are not read from the
tracker later.

A write holds a tag for a one-flit answer, with the same share of 7 cycles.
A stream of writes holds one flit per cycle only while L + 7 is at most 64,
that is up to a link round trip of 57 cycles, and gives about
64 / 128 = 0.5 flits per cycle at the 121-cycle budget. The testbench prints
the measured write figure. With ``TAGS`` at 32 the read budget falls to
64 - 7 = 57 cycles.

Clocks, resets and modes
------------------------

There is one clock, ``clk``, entering at the north center. The design has two
modes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Mode
     - Period
     - ``scan_en``
     - Use
   * - ``func``
     - 0.6667 ns
     - 0
     - Functional operation and capture at speed.
   * - ``shift``
     - 10 ns
     - 1
     - Scan shift at 100 MHz.

``rst_n`` is asynchronous and active low. It passes the two-flop synchronizer
in ``mxs_reset_sync`` and a pipelined reset tree, so all registers are reset
synchronously while the clock runs. Each partition takes its branch of the
tree on its own ``rst_n`` port as a synchronous reset. Every leaf of the
tree is one stage below its root, so all units leave reset in the same cycle.
The router admits nothing for a partition until that partition's
``up_ready`` has risen after its 16 low cycles.

Full scan uses the ASAP7 ``SDFH`` flops, swapped in and stitched by the flow.
Each partition has four chains and the top has eight, and each chain stays
inside its level. Top chains 4p to 4p+3 run through ``u_port``\ p, and chains
32 to 39 through the top's own registers. The scan ports are declared in the
RTL at both levels, with the outputs tied low until stitching.

Clock gates are instantiated through ``mxs_clock_gate``, which wraps
``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its test enable. The wide registers
are gated this way: each 320-bit flit register, each tag's state row, the
configuration registers and each staging slot. Synthesis may infer more. The
top's flow swaps its gates to the SLVT variant before the clock tree, because
the tree clocks them well ahead of their registers and their enables come
from ports and distant registers.

Clock tree plan
~~~~~~~~~~~~~~~

``clk`` enters at the north center. The top's tree is built from SLVT
buffers (``BUFx4`` to ``BUFx24``, the largest at the root), with its trunks
on M6 and M7 at double spacing and leaf clusters of at most 32 registers. It
fans out over the band to the top's registers and to the eight partition
clock pins, which lie on each partition's north edge. Each partition pin is
driven through a short chain of delay buffers that sets the partition's
registers at the top's mean register arrival. The partition builds its own
tree from its pin, also from SLVT buffers, with a skew limit of 25 ps. The
register files hang on leaf buffers of the register tree in both levels.

While the top is built, each chain is set from the partition's insertion
delay in its timing view, taken at a 50 ps edge at the clock pin: a
partition whose registers would stand more than a chain step from the top's
mean gains or loses ``BUFx2`` buffers after the tree, on the global routes
and on the extracted wires. The view gives the registers midway between
early and late at one edge, while the plan is judged in flat timing from
the late arrivals at every register of both levels, where the chain's last
buffer sets the edge at the pin. So on the routed top each chain is chosen
again in flat sessions of both levels, one corner each: every threshold of
each buffer, every size from ``BUFx2`` to ``BUFx6f`` of the last one, and a
buffer more or fewer ahead of the last one. The choice meets the plan's
limits at both corners and, among those that do, leaves the fewest port
entries whose flat slack falls short of the partition's budgets, taken from
the routed top before the ECO. A routed ECO builds the chosen
chains, and a second flat search on its routed wires trims the buffers'
thresholds, which needs no routing.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - top's register insertion delay, mean, at most
     - 500 ps
     - 340 ps
   * - partition's insertion delay from its pin, at a 50 ps edge
     - 225 ps
     - 150 ps
   * - partition clock pin, the top's mean less the partition's insertion
     - about 240 ps
     - about 170 ps
   * - partition registers against the top's mean, at most
     - 15 ps
     - 10 ps
   * - partition's own skew, at most
     - 25 ps
     - 25 ps

Every clock path takes the 5% derate of the specification. A port path
between the levels shares only the tree's root with the register at its
other end, so both of its clock paths, about 460 ps each at SS, are derated
against each other. That costs about 15 ps more at SS, and 12 ps more at FF,
than the partition sees alone on its own 225 ps tree. The partition's port
budgets carry this derate and the 15 ps offset above, 30 ps in all (see
Budgets and timing).

SRAM wrappers
-------------

``mxs_sram_64x64`` and ``mxs_sram_128x64`` wrap the kit's
``fakeregfile_64x64`` and ``fakeregfile_128x64``. The wrappers tie the write
mask to all ones and both macro clocks to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Wrapper port
     - Macro pin
     - Use
   * - ``clk``
     - ``wclk``, ``rclk``
     - One clock for both sides.
   * - ``write_enable``
     - ``wen_in``
     - Write at the rising edge.
   * - ``write_address``
     - ``waddr_in``
     - 6 bits (64 words) or 7 bits (128 words).
   * - ``write_data``
     - ``wdata_in``
     - 64 bits.
   * - ``read_enable``
     - ``ren_in``
     - Read at the rising edge.
   * - ``read_address``
     - ``raddr_in``
     - As ``write_address``.
   * - ``read_data``
     - ``rdata_out``
     - Valid 218 ps after the edge, held until the next read.

A read and a write of the same word at the same edge return the old word. The
behavioural models of both macros are the project's own, because the kit's
models do not match the pins of its LEF. The macros have one timing view, so
they are timed with a 10% derate, and any timing figure through a macro is an
estimate.

The egress queue spreads each 64-entry slot over the six 64x64 macros, and the
reorder buffer addresses its six 128x64 macros by ``{tag index, flit index}``.
Each macro word holds one (64,57) SEC-DED code word, so six words carry the
320-bit flit and 22 side bits.

Code word layout
~~~~~~~~~~~~~~~~

The 342 payload bits of an entry are the flit in bits 319:0 and the side bits
in bits 341:320, which are written as zero. Word w, in the macro of index w,
holds payload bits 57w to 57w + 56. Code bit k of a word is Hamming position
k:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Code bits
     - Content
   * - 0
     - Overall parity, set so that the 64 bits have even parity.
   * - 1, 2, 4, 8, 16, 32
     - Check bit 2^j, the parity of the data bits at the positions whose
       number has bit j set.
   * - 3, 5 to 7, 9 to 15, 17 to 31, 33 to 63
     - Data bits 0 to 56 of the word, in ascending order.

A word with odd parity has one error, at the position that the syndrome
names, and is corrected. A word with even parity and a syndrome other than
zero has two errors and cannot be corrected. In word 5, positions 42 to 63
hold side bits, and no flit bit depends on their correction.

Soft errors in the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench can place a soft error in any bit of a stored word, which the
injection registers of the interface document cannot, since they reach only
code bits 0 and 1. The models read a plan from the package
``mxs_soft_error_pkg``, which keys each planned error by the 64-bit word about
to be written and the macro's depth. The first write of a planned word stores
it with the planned bits inverted, and uses the plan up. The testbench
computes each stored word from the flit that it sends and the layout above,
so a plan that is never used shows a stored word that differs from this
layout. Without a plan the models store exactly the word at their pins, as
the macros do. Synthesis and the equivalence checks take the macros at their
pins and never read the models.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition outline is sized from its expected area after layout at the
specification's 64% utilization. All figures below are estimates until the
first trial placement corrects them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Area (um2)
   * - 6 x ``fakeregfile_64x64`` (8.36 x 28.0 um each)
     - 1,404
   * - 6 x ``fakeregfile_128x64`` (8.36 x 33.6 um each)
     - 1,685
   * - synthesized cells, 33,000 at about 0.13 um2
     - 4,300
   * - growth by a sixth for scan, clock tree and repair
     - 717
   * - hold buffers, about 5 on each of 948 timed macro inputs (0.058 um2)
     - 276
   * - total
     - 8,382

At 64% this needs 8,382 / 0.64 = 13,100 um2, or 76 x 174 um. The first
trial placement (recorded in the run records) corrected this estimate. The
synthesized cells grew 23% by the end of placement, not a sixth, because of
the scan flops, the port buffers and repair, and the partition placed at
68.1% on 76 x 174 um once the clock tree and hold buffers were counted. The
outline then grew to 76 x 200.6 um, on which the first routed partition ended
at 68%, because hold repair at the macro inputs and the link ports took
717 um2 of buffers and the clock tree 131 um2, against the 336 um2 allowed.
At RTL freeze the outline was set from the routed partition, so that its
core holds the routed cells at the specification's 64%. The routed partition
of commit 99ec34a held about 10,130 um2 of cells, taps and macros, of which
about 690 um2 were hold buffers. The outline allows for the hold buffers
explicitly, because they are the part that grows when the clock tree or the
budgets move.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Area (um2)
   * - register files, 6 of each size
     - 3,090
   * - logic, repair and clock tree cells
     - 6,340
   * - taps
     - 90
   * - hold buffers, about 8,600 on the macro inputs and link ports
     - 700
   * - total
     - 10,220

At 64% this needs 15,970 um2 of core. The width stays at 1,407 sites
(75.978 um), so that eight slices, the keep-out and the channels still fit
in a die 740 um wide, and the core is 210.2 um high. With the two 1.08 um row
margins the outline is 782 rows, 75.978 x 211.14 um (16,042 um2 after
snapping to rows, against the goal of at most 16,050 um2), and the core of
774 rows is 15,878 um2. The first build of this outline routed at 64.3%
(10,206 um2, 692 um2 of them hold buffers).

Die and row
~~~~~~~~~~~

The eight partitions stand in one row along the south edge, ``u_port0`` in the
west. Each partition's south edge is 5.13 um above the die edge, on the strip
of rows that holds the link ports' buffers (see "Port buffer strip" below).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Width share
     - um
   * - 8 partitions of 76 um
     - 608.0
   * - 6 channels of 6 um
     - 36.0
   * - gap between ``u_port2`` and ``u_port3``
     - 73.7
   * - west and east ends, about 11 um each
     - 22.0
   * - die width
     - 739.7

The die is 740 x 310 um, a ratio of 2.4. The PLL keep-out is a twelfth
of the width and a quarter of the height, 740 / 12 = 61.7 um by 310 / 4 =
77.5 um, placed at the south edge in the gap between ``u_port2`` and
``u_port3``. The gap is the keep-out plus a 6 um channel on each side, so the
plain channels stay at 6 um against the specification's 12 um. The space in
the gap above the keep-out belongs to the top. With about 11 um at each end
the row is nearly symmetric, and the west and east end slices are both about
320 um from the merge.

Top band
~~~~~~~~

The top's band is the part of the die above the partitions, 309.96 - 5.13 -
211.14 = 93.69 um high. It holds the lane inputs, the router, the merge and the configuration
registers at its center under the upstream pins, one port station above each
partition, and the request and response buses running east and west on M4 and
M6.

The die center (x = 370 um) lies above ``u_port3``, so the cut just east of
the merge carries the buses of four ports (``u_port4`` to ``u_port7``) and the
west cut those of three. The east cut sets the band height:

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - East cut
     - Figure
   * - request bus per port (valid, flit, 4 credits, ready)
     - 326 wires
   * - response bus per port (valid, flit, credit)
     - 322 wires
   * - ``cfg_`` and ``status_`` per port
     - 22 wires
   * - four ports
     - 2,680 wires
   * - M4 tracks (pitch 0.048 um)
     - 20.8 per um
   * - M6 tracks (pitch 0.064 um)
     - 15.6 per um
   * - height at full use of both layers
     - 73.5 um
   * - height at 65% use (estimate)
     - 113 um

The 65% share leaves the rest of the M4 and M6 tracks to the band's own logic
and to the power vias from M8 and M9. With the taller partition the band is
93 um, below the 113 um of this estimate, so the trial global route of the top
decides. It left no overflow: the tightest gcell, just above the keep-out gap,
reached 102% of its tracks, and M4 carried 1,340 of the 2,875 nets of the east
cut on 1,455 usable tracks (92%), M6 849 on 1,091 (78%) and M2 1,049 on 1,940
(54%). The band's cells, about 71,000 in all, fill under a fifth of its area,
so the band is sized by wires, not by cells.

Each port station is fenced into a strip 24 um high directly above its slice,
so that every partition port faces a register there, as the partition's port
budgets assume.

Pins
~~~~

Each port has 648 pins on the south edge (valid, flit and credits both ways,
and ``dn_ready``), 5,184 in all. A partition's link-side pins lie on M5
directly above the die pins of its port, in the same order. On a 76 um slice,
648 pins take 41% of the 1,583 M5 tracks, so the keep-out does not crowd
them: it lies in the gap between two slices, not under one.

The 1,289 upstream pins (two lanes of requests and responses with their
valids and credits, and ``up_ready``) lie on the north edge centered over the
merge, and need about 62 um of M5 tracks at the minimum pitch. ``clk`` enters
at the north center, ``rst_n`` and ``scan_en`` on the west edge, ``scan_in`` on
the west and ``scan_out`` on the east edge.

Port buffer strip
~~~~~~~~~~~~~~~~~

Every link pin has a port buffer at the top, placed in a strip of rows
between the south die edge and the partitions, right under the partition pin
that it serves. Sign-off's electrical check asks for a buffer or a pad
between every port and the logic behind it, and the partition's link budgets
already count one (``BUFx2_ASAP7_75t_SL`` and 2 um of wire, 20 ps at SS, as
in "Port budgets" and the partition's view constraints).

The strip takes the height that the partition gave up when it shrank to the
die-area goal, so the partitions' north edge, and with it the band, stays
where it was.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Strip
     - Figure
   * - partition outline before the shrink, south edge at 2.16 um
     - 793 rows, 214.11 um
   * - partition outline after the shrink
     - 782 rows, 211.14 um
   * - height freed
     - 11 rows, 2.97 um
   * - partition south edge, 2.16 + 2.97
     - 5.13 um (19 rows)
   * - partition north edge, unchanged
     - 216.27 um
   * - band above the partitions, at least 90 um
     - 93.69 um
   * - strip rows, without the row on the die edge, whose rails would lie
       half outside the die, and the 2.16 um halo under the partitions
     - 10 (0.27 to 2.97 um)
   * - buffers, 648 a port
     - 5,184 ``BUFx2_ASAP7_75t_SL``
   * - buffer area, 0.27 x 0.27 um each
     - 378 um2, 47 um2 a slice
   * - rows used, in turn along the pins
     - all 10
   * - buffers of one row, 10 x 0.096 um apart
     - 0.96 um pitch
   * - strip utilization under a 76 um slice
     - 23%

A partition's 648 link pins lie in two groups on the 0.096 um pin pitch, the
request pins (326) over 31.2 um in the west half and the response pins (322)
over 30.8 um in the east half, with 7.9 um between them. Consecutive pins take
consecutive rows, so the buffers of one row stand 0.96 um apart and each
leaves room for its wires to the two pins above and below it. A buffer stands
on the free site nearest its pin, at most 1 um from it, and is fixed there
with both of its nets, so that placement and repair keep it as the budget
counts it. No cell of the top but the taps may enter the strip. A link then
has up to about 3 um of wire from the die pin to the buffer and 5 um from the
buffer to the partition pin, mostly straight up its pin's M5 column. That is
about 3 um more than the budget's 2 um, or about 0.5 fF, which costs the
buffer at most about 1 ps.

On the routed top a port ECO makes a link output's port buffer a
``BUFx3_ASAP7_75t_SL`` where that raises a negative budget margin at SS and
leaves the hold margin of every pin that it serves at or above its bus's
worst (or zero), from flat trials of both levels in both modes at both
corners. The top's drivers of the partition's input pins take a faster cell
of their family (an inverter at least ``INVx3``, a buffer at least
``BUFx3``, SLVT) by the same rule, and a partition output pin that stays
negative and drives the top's logic gets a buffer at the pin that drives all
but its worst load. The larger port buffer is 0.05 um wider, and the strip
leaves room for it. The grid ECO follows.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

The request path runs north to south and the response path south to north.
The six egress macros form two facing columns of three on the west half, and
the six reorder buffer macros do the same on the east half. The macros have
all their signal pins on one long edge on M4, so the western column of each
pair is flipped to make both columns face the logic between them. The tag
tracker lies across the northern part, and the port registers line the north
and south edges. Each timed macro input needs room nearby for about five hold
buffers. The partition routes on M1 to M6.

Power grid and IR drop
----------------------

Partitions route on M1 to M6 and take power on M6. The top routes on M1 to M7
and carries power on M8 and M9.

Inside a partition, rails on M1 and M2 follow the rows, and each supply has
an M5 strap of 0.12 um every 4.32 um and an M6 strap of 0.288 um every
8.64 um; the M6 straps are the partition's supply pins. Over the macro
columns the M5 straps are 0.408 um wide, one every 2.16 um for each supply,
and tie the macros' M4 supply bars to M6, because the drop analysis feeds
each macro's 1.3 or 1.8 mW into the grid near the macro's centre.

Each macro's clock buffer stands beside a leaf buffer of the register tree
that no other macro uses, because two such drivers side by side made the
partition's worst drop.

At the top, rails on M1 and M2 follow the rows, and each supply has an M5
strap of 0.216 um every 10.8 um, an M8 strap of 1.6 um every 10 um and an
M9 strap of 1.6 um every 20 um. Over each partition an M7 strap of 0.544 um
every 8 um ties the partition's M6 pins to M8. The M8 pitch keeps the M5 runs
between M8 straps to about 5 um, because the top's logic is densest along
the north edge.

The partitions draw most of the top's current (about 1.04 W of 1.09 W), and
at 1.6 um the drop on the straps above them was 2.41% on VDD. A grid ECO on
the routed layout therefore lays 2.0 um stretches, the widest that the deck
allows on either layer, over the M8 straps above each partition and over
the M9 straps up to 6 um below the partitions' north edge. The M8 stretches
also keep 6 um inside each partition's south edge. Laid 2.0 um wide in the
grid stage, the straps changed the top's global placement and clock tree,
and over the top's station and link wires the wider straps slowed the
partition ports' paths (the budget table's worst entry by 1 ps), so the
stretches wait until routing is done and keep clear of those wires. No
signal runs above M7, and the vias keep their cuts.

The strip of port buffers under the partitions needs a feed of its own,
because the partitions own M1 to M6 above it and only the first M8 VSS
strap (3.2 to 4.8 um) crosses its height. Its rails can reach M5 only
outside the 16 pin groups, where no link wire runs: at the die ends, in the
channels with the partitions' margins beside them (12 um), and in the 7.9 um
gap between a partition's two pin groups. The M5 pattern is kept 0.4 um clear
of the pin groups in the strip, which leaves it 15 drops per net there, and
only 6 of the VDD drops and 7 of the VSS drops run on up a channel. The
pattern's 10.8 um pitch does not follow the partitions' 82 um pitch, so it
leaves some of the 17 windows with one net alone, and that net's rails would
run 75.6 um between drops. The grid stage therefore copies a strip-only drop
of the missing net, with its vias, into each such window, at least 1.5 um from
the other net's drop (7 drops). Each net then has a drop in every window, and
no rail runs more than 43.2 um between two drops of its net.

A pair of M8 straps along the strip joins the drops to the M9 mesh: VDD at 0.4
to 2.0 um and VSS at 3.2 to 4.8 um, 1.2 um apart against the 1.0 um that the
deck asks between long M8 wires. Each crosses every M9 strap of its net, one
every 20 um, except over the PLL keep-out. The pair is the first M8 set that
the grid stage lays, and the VSS strap coincides with the first strap of the
M8 pattern.

The specification's static drop of 3% per rail (18.9 mV at 0.63 V) is shared
between the levels, because the drop inside a partition adds to the drop on
the top's grid above it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Level
     - Share
     - mV
     - Reason
   * - partition
     - 0.7%
     - 4.4
     - Short M6 straps over a small outline, a few tenths of a percent
       expected.
   * - top
     - 2.3%
     - 14.5
     - Carries the current of all eight partitions from the bumps.

Each partition draws 6 x 1.8 + 6 x 1.3 = 18.6 mW in its macros alone, taking
the specification's analysis figures. Over 13,200 um2 that is 1.4 W/mm2, and
with the logic over 3 W/mm2 (estimate). The partition's sign-off run gives
129.4 mW in all on the testbench's workload, about 8 W/mm2 over its
16,042 um2, and the top's drop analysis counts each of the eight copies at
that power, so the partitions carry about 1.04 W of the top's 1.09 W. The
top is fed at bump sites on its M9 straps no more than 40 um apart per rail,
each modeled as feed points under a 16 um pad. Each rail's bump rows are 40 um apart and are counted down from the
north edge, the VDD rows from 10 um and the VSS rows from 30 um below it.

Budgets and timing
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - clock
     - 0.6667 ns (1.5 GHz) in ``func``, 10 ns in ``shift``
   * - setup
     - 20 ps uncertainty, 5% OCV, SS (0.63 V, 100 C)
   * - hold
     - 8 ps uncertainty, at SS and FF
   * - ``up_`` port delays, input and output
     - 300 ps
   * - ``dn_`` port delays, input and output
     - 235 ps
   * - SLVT cells
     - at most 35%, LVT unrestricted
   * - utilization
     - 64% per partition
   * - plain channels
     - at most 12 um
   * - static IR drop
     - 0.7% partition, 2.3% top
   * - macro power for analysis
     - 1.8 mW per 128x64, 1.3 mW per 64x64

Port budgets
~~~~~~~~~~~~

The partition's budgets are the time that the top may take outside each
port, counted from the partition's own mean register arrival. Each is the sum
of the delays that the top puts on the path and the clock plan's 30 ps. The
figures are SS delays with the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Part
     - Station inputs
     - Station outputs
     - Link ports
   * - station register, clock to output (``DFFHQNx2``, 8 fF)
     - 102
     -
     -
   * - repeaters with up to 40 um of wire each (``BUFx4``), two stages
     - 116
     - 116
     -
   * - station register setup
     -
     - 12
     -
   * - station clock against the top's mean
     - 30
     - 30
     -
   * - the top's link port delay
     -
     -
     - 235
   * - the top's port buffer (SLVT) and 2 um of wire
     -
     -
     - 20
   * - clock plan, offset and derate
     - 30
     - 30
     - 30
   * - budget (ps)
     - 280
     - 190
     - 285

``rst_n`` keeps a budget of 250 ps, because the partition's reset fan-out
leaves only about 20 ps beyond it. Hold budgets are 0 at the station inputs,
55 ps past the edge at the station outputs (the station register's hold time
and its clock, 25 ps, and the clock plan's 30 ps) and 30 ps at the link
ports on both sides, since a die pin adds no delay of its own. A budget was
loosened only where the partition still meets the other side of it.

Top port delays count from the mean clock arrival at the port registers.
Top and partition ports are registered next to their pins. The partition's
port budgets are derived from the port station directly above each slice,
which is the same distance away in all eight placements, so one partition
abstract holds for the slices beside the keep-out and at the east end too.
The ``cfg_`` and ``status_`` signals are registered in each station for the
same reason. Flat timing across both levels uses extracted parasitics at SS
and FF, and a table gives the flat slack against budget for every partition
port in each of the eight placements.
