Erinome-MXS interface
=====================

Erinome-MXS is an eight-port memory expander switch. Requests from the
fabric arrive on two upstream lanes, and each is steered by one 3-bit field
of its port path to one of eight downstream ports facing a link layer.
Responses come back from the link layers, are put in order per port, and
leave on the two uplink lanes. Configuration is in-band: a request whose
path ends at the switch reads or writes its registers and is answered
upward like any other request.

This document gives what you can see at the top-level ports of
``erinome_mxs`` and in its configuration registers. You should be able to
write a testbench from it without reading the RTL.

Conventions
-----------

There is one clock, ``clk``, and all ports except ``rst_n`` are sampled and
driven on its rising edge. A signal is "high in cycle n" when it is sampled
high at the rising edge that ends cycle n. Each input feeds a register next
to its pin and each output comes from one, so nothing passes through the
switch in the same cycle.

Valid and credit signals are one bit per transfer. A credit line that is high
in a cycle returns exactly one credit. A credit seen in cycle n can be spent
on a transfer in cycle n+1 at the earliest. A sender drives valid only while
it holds a credit. The switch's behaviour after a transfer
without a credit is not specified, so your testbench must not make one.

The flit outputs (``up_rsp_flit`` for each lane and ``dn_req_flit`` for each
port) change only in a cycle in which their valid is high. While the valid is
low, a flit output keeps the last flit sent on it, so the 320-bit buses do not
toggle between transfers. From the fall of ``rst_n`` until the first flit
after the reset, the value of a flit output is not specified.

Top ports
---------

Flits of several lanes or ports share one flat vector. Lane ``l`` uses bits
``320*l +: 320`` and port ``p`` uses bits ``320*p +: 320``. The edge column
gives the side of the die.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - Functional clock, 1.5 GHz (period 0.6667 ns), 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - west
     - Reset, asynchronous, active low.
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable. Hold it at 0 in functional operation.
   * - ``scan_in``
     - in
     - 40
     - west
     - Scan chain inputs. Chains 4p to 4p+3 belong to ``u_port``\ p,
       chains 32 to 39 to the top.
   * - ``scan_out``
     - out
     - 40
     - east
     - Scan chain outputs. Driven low in the RTL, connected once the chains
       are stitched.
   * - ``up_ready``
     - out
     - 1
     - north
     - The switch is out of reset and takes part in the credit protocol.
   * - ``up_req_valid``
     - in
     - 2
     - north
     - A request flit is on lane l.
   * - ``up_req_flit``
     - in
     - 640
     - north
     - Request flits, lane l in bits ``320*l +: 320``.
   * - ``up_req_credit``
     - out
     - 2
     - north
     - One entry of the lane l input buffer is free.
   * - ``up_rsp_valid``
     - out
     - 2
     - north
     - A response flit is on uplink lane l.
   * - ``up_rsp_flit``
     - out
     - 640
     - north
     - Response flits, lane l in bits ``320*l +: 320``.
   * - ``up_rsp_credit``
     - in
     - 2
     - north
     - The fabric has room for one more flit on lane l.
   * - ``dn_ready``
     - out
     - 8
     - south
     - Port p is out of reset and not in a link restart.
   * - ``dn_req_valid``
     - out
     - 8
     - south
     - A request flit is on port p.
   * - ``dn_req_flit``
     - out
     - 2560
     - south
     - Request flits, port p in bits ``320*p +: 320``.
   * - ``dn_req_credit``
     - in
     - 32
     - south
     - The link layer of port p has room for one more request of class c
       (bit ``4*p + c``).
   * - ``dn_rsp_valid``
     - in
     - 8
     - south
     - A response flit is on port p.
   * - ``dn_rsp_flit``
     - in
     - 2560
     - south
     - Response flits, port p in bits ``320*p +: 320``.
   * - ``dn_rsp_credit``
     - out
     - 8
     - south
     - Port p has room for one more response flit.

The upstream pins are centered on the north edge. The downstream pins of each
port lie on the south edge below its slice, in port order from west
(port 0) to east (port 7).

Flit format
-----------

Every flit is 320 bits. The header is in bits 63:0 and the data in bits
319:64. Each flit carries its own header, so flits of different requests
can interleave on any interface.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Use
   * - 2:0
     - opcode
     - See the opcode table.
   * - 4:3
     - class
     - Traffic class 0 to 3.
   * - 5
     - flit index
     - Position of the flit within its response, 0 or 1.
   * - 6
     - last
     - Set on the last flit of a response.
   * - 7
     - poison
     - Set when an uncorrectable memory error was seen in the data.
   * - 15:8
     - tag
     - The requester's tag on the upstream side, the switch's own tag on
       the downstream side.
   * - 19:16
     - hops
     - Path fields still to be used, this level's included.
   * - 43:20
     - path
     - Eight 3-bit port fields. Bits 22:20 belong to the receiving level.
   * - 63:44
     - attributes
     - Passed through. In a configuration access, bits 51:44 hold the
       register address and bits 63:52 must be 0.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Opcode
     - Name
     - Flits
   * - 0
     - read
     - One request flit, answered by two read-response flits.
   * - 1
     - write
     - One request flit, answered by one write-response flit.
   * - 2
     - configuration read
     - One request flit, answered by one read-response flit.
   * - 3
     - configuration write
     - One request flit, answered by one write-response flit.
   * - 4
     - read response
     - Index 0 then index 1 (last) for a read, index 0 (last) for a
       configuration read.
   * - 5
     - write response
     - One flit, index 0, last.
   * - 6
     - error response
     - One flit, index 0, last. Completes any request.
   * - 7
     - reserved
     - Not sent by the switch.

Requests
--------

A request is one flit. The switch looks at the hops and opcode fields of
each request and does one of three things.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - hops
     - opcode
     - Outcome
   * - 0
     - 2 or 3
     - Configuration access of this switch. It reads or writes a register
       and is answered upward.
   * - 1 to 15
     - 0 to 3
     - Steered to port ``path[22:20]`` and sent on that port's link.
   * - 0
     - 0 or 1
     - Refused with error code 3.
   * - any
     - 4 to 7
     - Refused with error code 3.

A configuration access of this switch (hops 0) whose attribute bits 63:52
are not all 0 is refused with error code 5. A steered one passes unchanged.

Steering
~~~~~~~~

A steered request leaves on ``dn_req_flit`` with its path shifted right by
three bits and zero filled (``path = {3'b000, path[23:3]}``) and with hops
decreased by one. The other fields are unchanged apart from the tag. For
example, a request that arrives with hops 3 and path 0x000195 (fields 5, 2
and 6, receiving level first) leaves on port 5 with hops 2 and path
0x000032. Configuration reads and writes with hops above 0 are steered like
reads and writes, because they address a device further down the tree.

Admission
~~~~~~~~~

Before a request is admitted to a port, the switch checks the port. A request
for a port whose ``port_enable`` bit is 0, or which is in a link restart, is
refused at once with error code 1. Otherwise the request is admitted while
fewer than ``credit_limit[c]`` requests of its class, and fewer than 64 in
all, are held for that port inside the switch. A request that cannot be
admitted stays at the head of its lane and holds back the requests behind it.
If it is still waiting after ``admission_timeout`` cycles it is refused with
error code 2. The refusal comes between A and A+4 cycles after it reached the
head of its lane (A is the register value).

Inside the port, an admitted request waits for a link credit of its class
and a free tag. The port takes the classes that have both in turn, so a
class without link credits holds back only its own requests.

When both lanes present a request for the same port in one cycle, one is
admitted and the other waits at least one cycle. Which one goes first is not
specified. The switch alternates between the lanes while both keep presenting
requests for one port, so neither lane is passed over twice in a row.

Tags
~~~~

The port replaces the tag of each request it sends with a link tag and keeps
the requester's tag. The link tag holds the tag index in bits 5:0 and a
2-bit generation in bits 7:6, for example 0xA5 for index 37 of generation 2.
Indexes run from 0 to ``TAGS`` - 1, where ``TAGS`` is 64 as planned and can be
set as low as 32. Which free index a request gets is not specified, so your
link model must treat the tag as an opaque value and return it unchanged. A
tag's generation advances by one (modulo 4) each time the tag is freed. An
index is allocated again only after it has been freed, so a late flit of an
earlier use carries an old generation and is dropped as stale.

Responses from the link layers
------------------------------

Matching
~~~~~~~~

A link layer can return the flits of different tags in any order and
interleaved, and the two flits of a read in either order. A response flit is
accepted when all of the following hold:

- its tag index is allocated and the tag is still waiting for its response,
- its generation equals the tag's current generation,
- it is an error response, or it carries the expected opcode with a flit
  index that this tag has not received yet.

The expected response is fixed by the request.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Request
     - Expected response
   * - read
     - Read response, two flits, index 0 and index 1.
   * - write
     - Write response, one flit, index 0.
   * - configuration read
     - Read response, one flit, index 0.
   * - configuration write
     - Write response, one flit, index 0.

Any other flit is dropped and counted as stale. This includes a second
copy of a flit index, a flit for a free or already complete tag, a flit whose
generation differs, and a flit of the wrong opcode or index. The switch does
not check the class, last or hops fields of a link response.

An error response completes its tag whatever was expected. If one flit of a
read is already held, that flit is discarded and only the error response goes
upward.

What goes upward
~~~~~~~~~~~~~~~~

A complete response goes upward with its header unchanged except for two
fields. The tag becomes the requester's tag, and poison is set if the switch
found an uncorrectable error in a data word of the flit. Within one port,
the oldest complete response leaves first, by tag allocation. A complete
response does not wait for an older one that is not complete. The two flits
of a read leave in index order, flit 0 in an earlier cycle than flit 1. Each flit can leave on either uplink lane.

Responses made by the switch
----------------------------

The switch answers configuration accesses, refused requests and tag timeouts
itself. Such a response is one flit with hops 0, path 0, flit index 0, last 1
and poison 0, and it carries the class and the tag of the request it answers.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Response
     - Opcode
     - Attributes and data
   * - configuration read answer
     - 4
     - Attributes of the request. Register value in bits 95:64, zero
       extended. All other data bits 0.
   * - configuration write answer
     - 5
     - Attributes of the request. Data 0.
   * - error response
     - 6
     - Error code in attribute bits 47:44, other attribute bits 0. Data 0.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Code
     - Cause
     - Counted in
   * - 0
     - An error response from a link layer whose header was lost to an
       uncorrectable error (see Memory errors).
     - not counted
   * - 1
     - Port disabled, or not ready (in reset or in a link restart).
     - ``refused``
   * - 2
     - Admission timeout.
     - ``refused``
   * - 3
     - Unknown opcode, or a read or write with hops 0.
     - ``refused``
   * - 4
     - Tag timeout.
     - ``counter[p][4]``
   * - 5
     - Configuration refused (bad address or bad value).
     - not counted

An error response that a link layer returns is passed upward like any other
response, with the code it carries.

Credits and ready
-----------------

All interfaces are credit based, and each receiver follows the same rule.
It grants its full initial credits after each rise of the ready signal that
faces the sender, and withholds them while that ready is low. A sender
starts with no credits and drops all that it holds while the ready is low. A
peer of the switch must keep to the same rule.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Interface
     - Ready
     - Credits
   * - fabric to switch, requests
     - ``up_ready``
     - The switch holds 8 entries per lane. After ``up_ready`` rises it
       pulses ``up_req_credit[l]`` 8 times per lane, one per cycle, and then
       once for each entry freed. A request waiting at the head of its lane
       holds its entry until it is admitted or refused.
   * - switch to fabric, responses
     - ``up_ready``
     - After each rise of ``up_ready`` the fabric grants its initial credits
       on ``up_rsp_credit[l]``, at most 31 outstanding per lane, and then one
       for each flit it has taken.
   * - switch to link layer, requests
     - ``dn_ready[p]``
     - After each rise of ``dn_ready[p]`` the link layer grants its initial
       credits per class on ``dn_req_credit``, at most 31 outstanding per
       class, and then one for each request it has taken.
   * - link layer to switch, responses
     - ``dn_ready[p]``
     - After ``dn_ready[p]`` rises the switch pulses ``dn_rsp_credit[p]`` 8
       times, and then once for each response flit it has taken.

While ``dn_ready[p]`` is low the link layer drops the credits it granted to
port p and all requests of that port that it has not answered, so no
response to such a request arrives after ``dn_ready[p]`` rises again. The
link layer must act on a fall of ``dn_ready[p]`` within 8 cycles, because a
link restart holds it low for only 16. Response flits that arrive while
``dn_ready[p]`` is low are dropped without a credit, and whether they are
counted as stale is not specified.

While ``up_ready`` is low the fabric drops its request credits and stops
sending.

The switch has no ready input. A fabric that is reset on its own must reset
the switch with it. A link layer that is reset on its own must be brought
back by a link restart (write its ``port_enable`` bit to 0 and back to 1).
Until then its port's outstanding tags time out.

Reset
-----

Hold ``rst_n`` low for at least 4 cycles with ``clk`` running. The reset
passes a two-stage synchronizer and a pipelined reset tree. Counting the
cycle in which ``rst_n`` changes as cycle 0, ``up_ready`` and ``dn_ready`` are
low from cycle 5 or 6 after ``rst_n`` falls, ``dn_ready`` is high from cycle 20
or 21 and ``up_ready`` from cycle 23 or 24 after it rises. The later cycle
allows for the synchronizer when ``rst_n`` changes close to a clock edge. Your
testbench must wait for the readies and not for a fixed number of cycles.

A reset of the switch alone, with the fabric and the link layers running, has
the following effect:

- All flits held inside the switch are lost, and a request that has not
  been answered when ``up_ready`` falls gets no answer after the fall.
- While a ready is low, the valid and credit outputs of its interface are
  low.
- All registers return to their reset values, the error counters are
  cleared, and all tags are free with generation 0.
- ``dn_ready[p]`` rises when port p has left reset. ``up_ready`` rises once the
  top has left reset and all eight ports have been ready since the reset.

After the rise the normal credit exchange starts. The first request your
fabric can send goes in the cycle after the first ``up_req_credit`` pulse on
its lane, and the switch takes it like any other request. Requests for a port
are admitted only while that port is ready, so none reaches logic that is
still in reset.

Configuration registers
-----------------------

A configuration access carries the register address in attribute bits 51:44.
A write carries its 32-bit value in flit bits 95:64. A read returns the
register value zero extended in the same bits.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 10 46

   * - Address
     - Name
     - Bits
     - Reset
     - Values and notes
   * - 0x00 to 0x03
     - ``credit_limit[c]``
     - 6:0
     - 16
     - 1 to 64. Requests of class c that each port can hold inside the
       switch.
   * - 0x08 to 0x0F
     - ``port_weight[p]``
     - 3:0
     - 1
     - 1 to 15. Arbitration weight of port p on the uplink.
   * - 0x10
     - ``top_weight``
     - 3:0
     - 1
     - 1 to 15. Arbitration weight of the switch's own responses.
   * - 0x11
     - ``tag_timeout``
     - 7:0
     - 64
     - 1 to 255, in units of 16 cycles.
   * - 0x12
     - ``admission_timeout``
     - 9:0
     - 256
     - 1 to 1023, in cycles.
   * - 0x13
     - ``port_enable``
     - 7:0
     - 0xFF
     - Bit p enables port p.
   * - 0x14
     - ``inject_egress``
     - 6:0
     - 0
     - Bits 2:0 port, bits 5:3 word (0 to 5), bit 6 double. A write arms
       one injection into the egress queue.
   * - 0x15
     - ``inject_reorder``
     - 6:0
     - 0
     - As ``inject_egress``, for the reorder buffer.
   * - 0x20 + 8p + k
     - ``counter[p][k]``
     - 15:0
     - 0
     - Error counter k of port p, k from 0 to 6.
   * - 0x60
     - ``refused``
     - 15:0
     - 0
     - Requests refused with codes 1 to 3.

Any other address is refused with error code 5, including 0x04 to 0x07 and
the addresses with k equal to 7. A write is checked against the whole 32-bit
value. A value outside the register's range (an injection word of 6 or 7
included), or with a bit set above its field, is refused with code 5 and
changes nothing. A write of any value to a counter or to ``refused`` clears
it and is never refused. A read of an injection register returns the last
value accepted.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - k
     - Event counted in ``counter[p][k]``
   * - 0
     - Egress queue flit read with at least one corrected word.
   * - 1
     - Egress queue flit read with at least one uncorrectable word.
   * - 2
     - Reorder buffer flit read with at least one corrected word.
   * - 3
     - Reorder buffer flit read with at least one uncorrectable word.
   * - 4
     - Tag timeout.
   * - 5
     - Stale response flit dropped.
   * - 6
     - Tag placed in quarantine.

The counters saturate at 0xFFFF. When a write clears a counter in the same
cycle as an event, the write wins and the counter reads 0 afterwards.

Accesses that meet
~~~~~~~~~~~~~~~~~~

Configuration accesses are taken one at a time in arrival order. When both
lanes present one in the same cycle, lane 0 goes first, so a read on lane 1
returns what a write on lane 0 left. Answers and refusals leave in the order
in which they were made.

A write takes effect before its answer leaves. A request that follows a
write on the same lane sees the new value. The order between a write and a
request on the other lane is not specified, so that request can see either
value. A read returns the register's value in one cycle between the read's
arrival and its answer, so an event in that interval may or may not be
included.

A register written during traffic takes effect as follows:

- ``credit_limit`` applies to the next admission. Requests already held are
  kept when the limit falls below their number, and no more of that class are
  admitted until the number falls below the new limit.
- ``port_weight`` and ``top_weight`` apply to the following grants.
- ``tag_timeout`` applies to all tags, waiting ones too. A tag that is waiting
  when the value changes from T1 to T2 times out between 16 min(T1, T2) and
  16 max(T1, T2) + 32 cycles after its request.
- ``admission_timeout`` likewise refuses a waiting head request between
  min(A1, A2) and max(A1, A2) + 4 cycles after it reached the head.
- Clearing a ``port_enable`` bit refuses later requests for the port with
  code 1. Requests already admitted are still sent, and their responses still
  go upward. Setting a bit that was 0 starts a link restart.

Link restart
------------

A port is restarted when its ``port_enable`` bit changes from 0 to 1. From the
write that sets the bit until the restart ends, the port's ``up_ready`` inside
the switch is low, so requests for the port are refused with code 1. Requests
that the port has already taken from its egress queue still go to the link
layer, at most 3 cycles after the write's answer leaves. After that the port
sends nothing to its link layer until the restart ends. The restart goes
through these steps:

1. The port waits until no tag is active (each tag is free or quarantined),
   every complete response of the port has left the switch, and the merge has
   returned all of the port's staging credits.
2. It drives ``dn_ready[p]`` low for 16 cycles. During these cycles it
   discards every request still queued for the link (the switch sends no
   answer for them, so their requesters' own timeouts answer them), drops its
   link credits, and frees all quarantined tags with their generations
   advanced.
3. ``dn_ready[p]`` rises, and the link layer grants its initial credits and
   the switch its 8 response credits, as after a reset. A request for the
   port is refused with code 1 if it reaches the head of its lane by the cycle
   in which ``dn_ready[p]`` rises, and admitted if it reaches the head later.
   A request that arrives with no older request in its lane reaches the head
   in the cycle in which it arrives.

The port's active tags complete or time out at the latest 16T + 32 cycles
after the restart starts (T is ``tag_timeout``), because no new tag is taken.
Step 1 then waits until the port's remaining response flits have left, each
within the arbiter's bound (see Ordering). There are at most 2 x TAGS + 14 of
them (two per tag, six in the skid buffer and eight staged). The link layer
must act on a fall of ``dn_ready[p]`` within 8 cycles.

A further 0-to-1 change of the bit during a restart is ignored. Clearing the
bit during the restart does not cancel it. A restart does not touch the
configuration registers or the counters. An injection that is armed and has
not hit stays armed through a restart.

Tag timeout and quarantine
--------------------------

A tag whose response is not complete between 16T and 16T + 32 cycles after
its request was on ``dn_req_flit`` (T is ``tag_timeout``) times out. The
switch sends an error response with code 4 upward, in age order like any
complete response, and discards any flit already held for the tag. The tag
enters quarantine once that error response has been read out, and
``counter[p][4]`` and ``counter[p][6]`` each count once. With the reset value
of 64 the timeout falls between 1024 and 1056 cycles.

From the cycle in which it times out, the tag accepts no response. Each flit
for it is dropped and counted as stale, but a flit that the tag would have
accepted is recorded as arrived. A quarantined tag is not allocated. It is
freed, with its generation advanced, once all its missing flits have arrived
or an error response of the current generation has arrived for it, or at a
link restart.

A response that arrives between 16T and 16T + 32 cycles after its request can
either complete the tag or come too late. Either the response or the error
response with code 4 goes up, never both, and the counters agree with the one
that went up.

A disabled port keeps returning responses and timing out its tags. If all
tags of a port are quarantined, its queued requests wait, and later requests
for the port are refused after the admission timeout.

Memory errors
-------------

Both queues of each port, the egress queue for requests and the reorder
buffer for responses, are protected by a (64,57) extended Hamming code in
each 64-bit macro word. A flit and 22 side bits are spread over six words,
with flit bit i in word i / 57 (rounded down) at position i mod 57. Words 0 and 1 hold the
header, and words 2 to 5 hold data only.

A single-bit error is corrected and counted once per flit read, however many
words were corrected. A double-bit error is counted once per flit. The rest
depends on the queue and the word.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Queue
     - Uncorrectable word
     - Outcome
   * - egress queue
     - 0 or 1
     - The request is dropped. It never appears on ``dn_req_flit``, its link
       credit and tag are returned at once, and the switch sends no response.
       The requester's timeout must answer it.
   * - egress queue
     - 2 to 5
     - The request is sent with poison set.
   * - reorder buffer
     - 0 or 1
     - The header is rebuilt from the tag: expected opcode, flit index and
       last, the request's class and the requester's tag, hops 0, path 0,
       attributes 0 and poison 1. The data goes up as read. For a tag
       completed by an error response, the rebuilt header has opcode 6, flit
       index 0, last 1 and attributes 0, so its error code reads 0.
   * - reorder buffer
     - 2 to 5
     - The flit goes up with poison set and its data as read.

Error injection
~~~~~~~~~~~~~~~

A write to ``inject_egress`` or ``inject_reorder`` arms one injection on the
chosen port and queue. The next flit written into that queue of that port is
hit. The switch inverts bit 0 of the chosen word's 64-bit code word, or bits
0 and 1 when the double bit is set, before the macro write. In the egress
queue this is the next request admitted to the port. In the reorder buffer it
is the next response flit that the port accepts from its link.

The injection is armed when the write takes effect, which is before its
answer leaves. To hit a particular flit, send nothing to that port between
the write and its answer. Each port holds one armed injection per queue. A
second write for the same port and queue before the first has hit replaces
the word and the kind, and only one flit is hit. An injection armed for
another port or for the other queue is not affected.

Ordering
--------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Flits
     - Order
   * - requests of one lane, one port and one class
     - Kept on ``dn_req_flit``.
   * - requests of different lanes, classes or ports
     - Not specified.
   * - complete responses of one port
     - Oldest complete first, by tag allocation.
   * - the two flits of one response
     - Flit 0 in an earlier cycle than flit 1.
   * - responses of different ports
     - Set by the uplink arbiter.
   * - answers and refusals made by the switch
     - The order in which they were made.

The uplink arbiter serves nine requesters, the eight ports and the switch's
own responses, by weight. It grants at most two flits per cycle, to two
different requesters, each on a lane that holds a credit. A port sends at
most one flit per cycle, and which lane a flit takes is not specified.
Each requester with a flit waiting is granted before the others have been
granted 4 S flits, so within 2 S cycles while both lanes hold credits, where
S is the sum of the nine weights (18 cycles at the reset weights). While
every requester has flits waiting, each gets a share of the grants in
proportion to its weight, up to one flit per cycle. The exact grant order is
not specified and your testbench must not check it.

Latency and throughput
----------------------

The figures below hold without contention: queues empty, credits and tags
available, and no other requester on the uplink. Cycle 0 is the cycle in
which the flit is on the input port.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Path
     - Planned
     - Bound
     - Unit
   * - request, ``up_req_flit`` to ``dn_req_flit``
     - 8
     - 10
     - cycles
   * - one-flit response, ``dn_rsp_flit`` to ``up_rsp_flit``
     - 9
     - 12
     - cycles
   * - first flit of a read, both flits back to back, ``dn_rsp_flit`` to
       ``up_rsp_flit``
     - 10
     - 12
     - cycles

Answers and refusals made by the switch have no fixed latency.

Two ports get the same latency at once. When one-flit responses of two ports
are on ``dn_rsp_flit`` in the same cycle, with queues empty, credits and tags
available and no third requester on the uplink, both leave in the same cycle
and on different lanes, each as early as it would alone, because the arbiter
grants two requesters in each cycle in which both lanes hold a credit. Which
port takes which lane is not specified.

Each port moves one flit per cycle each way, and the uplink carries two flits
per cycle. A port holds one response flit per cycle for a stream of reads
while each tag's round trip, from the cycle it is allocated to the first
cycle it can be allocated again, is at most 128 cycles. The port's own share
of that round trip is 7 cycles, so the link round trip budget is 121 cycles. The link round trip is
counted from the cycle in which a request is on ``dn_req_flit`` to the cycle
in which the last flit of its response is on ``dn_rsp_flit``. A stream of
writes, which hold a tag each for a one-flit answer, reaches about 0.5 flits
per cycle at that round trip, and the testbench prints the measured figure.
