Protocol models
===============

Each partition gives every request a tag of its own, matches the link
layer's response flits to it by tag index and generation, holds them in the
reorder buffer, and sends completed responses up oldest first by allocation.
Credits and the two readies (``up_ready`` toward the router and the merge,
``dn_ready`` toward the link layer) govern every transfer. A timeout answers
a request that the link does not, and a timed-out tag stays in quarantine
until its late flits are in or the link restarts.

Two Murphi models check this protocol before the tag tracker and reorder
buffer RTL is relied on. The messages model (``model/messages.m``) covers the
exchange between one partition, its link layer, the router and the merge.
The pipeline model (``model/pipeline.m``) covers the tag tracker and the
reorder buffer's read path cycle by cycle. Both follow the link restart
described in the section "Partition ports" of the Erinome-MXS specification
and the response path of its section "Pipeline".

Running the models
------------------

You need Rumur, which Debian packages as ``rumur``
(``apt-get install -y rumur``). From the repository root, ``make model`` runs
both models, and ``make -C model`` does the same. Rumur turns each model into
a C verifier, which is compiled with ``cc -O2 -mcx16`` and run with two
threads. A model passes only when its verifier finishes with no error and
every cover property in it has been reached. A run that needs more than 300
seconds is stopped and fails. The verifiers and their logs go to
``build/model``.

``make -C model faults`` builds the broken variants listed below and passes
only when each of them fails on the property it was made to break. Both
targets run outside CI.

The figures below were measured with ``make -C model`` and
``make -C model faults`` on the project's 15-core machine, with the
verifiers on two threads. Most of each run is spent proving the liveness
property after the states have been explored.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 1,848,101
     - 8,534,832
     - 60 s
     - no error, all 8 covers hit
   * - pipeline
     - 574,030
     - 4,440,048
     - 100 s
     - no error, all 5 covers hit

``make -C model`` took 2 min 55 s in all, including generation and
compilation, and ``make -C model faults`` took 3 min 6 s.

Messages model
--------------

The model holds one partition with its tag tracker, egress queue and merge
credits, the router's occupancy count for the port, the merge staging buffer
and the link layer. The link layer keeps one entry per outstanding request
and answers them in any order, with the two flits of a read or with an error
flit, also after the first data flit. The wires between the partition and the
link layer are two ordered channels. Requests, ``dn_rsp_credit`` pulses and
the readies travel toward the link, and response flits (the last one with its
``dn_req_credit`` pulse) travel back. A message that the receiving state does
not expect is an assertion failure.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - In the model
     - In the design
   * - tags
     - 2
     - ``TAGS``, 64 planned
   * - generation
     - 2 bits
     - 2 bits
   * - link request credits
     - 2, one class
     - up to 31 per class, 4 classes
   * - link response credits
     - 1
     - 8
   * - merge staging slots
     - 1
     - 8
   * - skid buffer
     - 2, as a count
     - 6
   * - egress queue
     - 1 request
     - 64 flits
   * - switch resets and port re-enables
     - at most one of each per run
     - any number

The model checks these properties.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - ownership
     - When a tag is allocated, no request, flit or link entry may still name
       its index. The link layer also fails if two requests hold one index.
   * - data
     - Every message carries an observer bit that turns false when its tag's
       incarnation ends. A flit accepted as a good response with that bit
       false fails, and so does a late flit from an earlier incarnation.
   * - order
     - An observer rank, kept apart from the age matrix, must show that the
       tag released by the oldest-ready select is older than every other
       complete tag.
   * - credits
     - Link, response and merge credits never exceed their grants, and the
       egress queue and merge staging never overrun.
   * - quarantine
     - A tag that enters quarantine must still have a flit on its way.
   * - progress
     - From every reachable state, a state with every request answered,
       every tag free and every credit back with its owner must be reachable
       (a Rumur liveness property).

The switch reset and the port re-enable could each clear any stuck state, so
the progress property would hold trivially if either were always possible.
Each is therefore allowed once per run, and the target state requires both to
have happened. Progress is then proved in every state after both, which
include every ordinary scenario again from a quiet port, and each event is
checked in the role of the later one. The tool's own deadlock check is off,
because the environment always has some rule enabled.

Modeling decisions:

- The 16 low cycles of ``dn_ready`` are modeled by a marker that the link
  layer sends back when it sees ``dn_ready`` fall. The partition raises
  ``dn_ready`` only after the marker has arrived, that is after everything
  the link sent before it saw the fall has arrived and been dropped.
- A timeout can fire at any time after the link layer holds the request, not
  only in its window. This covers every timeout setting.
- All requests are reads. One-flit responses are present as error flits from
  the link and as timeout answers.
- Staging drains upward at any time. The merge's arbitration and the uplink
  credits are outside the model.

The model leaves out the traffic classes and the order within a class, the
router's admission timeout and its refusals, the configuration path, SEC-DED
other than the dropped request, poison, the flit data, and the reset tree's
skew between the top and the partitions (the switch reset is one event for
both).

Pipeline model
--------------

The pipeline model steps one clock cycle per rule. In each cycle it takes the
link flit on ``dn_rsp_flit``, a timeout, an allocation by the egress
scheduler and a merge credit pulse as free inputs, and updates every register
at once. Decisions in a cycle use the registered values, so there is no
bypass that the specification does not state.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Register or table
     - Content in the model
   * - tracker
     - per tag: free, waiting, complete, selected or quarantined, flits
       arrived (0 to 2), error arrived, timed out
   * - age matrix
     - older bit per pair of tags, set at allocation
   * - partition input register
     - the link flit of the last cycle
   * - select register
     - chosen tag, flit index, last flit, answer made from the tracker
   * - macro output, read data register
     - single, first or second flit of a response
   * - skid buffer
     - occupancy, head in the partition output register
   * - reservation
     - flits reserved from selection until they leave the output register
   * - merge credits
     - credits held by the partition

A flit on ``dn_rsp_flit`` in cycle 0 is in the input register in cycle 1,
where the tracker and the reorder buffer take it at the end of the cycle. The
select in cycle 2 sees the complete tag and registers it, the chosen row is
read in cycle 3, the macro drives it in cycle 4, the read data register holds
it in cycle 5 and the output register in cycle 6. A read holds the select
register for two cycles, and the select runs only in a cycle in which that
register is empty or holds a last flit. A tag is released in the cycle after
its selection, and the requester's fields travel with the read.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - In the model
     - In the design
   * - tags
     - 3
     - ``TAGS``, 64 planned
   * - skid buffer
     - 6
     - 6
   * - merge credits
     - 1, returned in any later cycle
     - 8
   * - tags timed out at one time
     - at most 1
     - any

The model checks that the skid buffer never overflows, that the reservation
always equals the flits from the select register to the output register,
that the flits of each response enter the skid buffer first then second with
none lost or repeated, that responses are selected oldest first, that no row
is read before its flit was written or overwritten before it was read, that
no tag is freed while a flit for it is still coming, and that a quarantined
tag still has a flit on its way. A liveness property requires that every tag
can be freed and every flit can leave. For full rate it asserts that the
reservation never holds back the select while the skid buffer holds fewer
than two flits. With a merge credit arriving every cycle the skid buffer
never holds more than one flit, so under that assertion the port sends one
flit per cycle whenever a complete response is waiting. A cover property
shows that this steady state is reached with a read waiting.

The model leaves out generations and stale flits of earlier incarnations
(the messages model covers them), the egress side, link credits and
``dn_rsp_credit``, the flit data, SEC-DED and the header rebuild, and the
merge beyond the output register. The skid buffer is a count, and the order
of flits is checked where they enter it. The link may answer in any cycle
after allocation, which is earlier than any real link can.

Rules the models found
----------------------

These rules hold in both models with the design's settings, and each broken
variant shows what fails without one of them. The specification and the RTL
must follow them.

1. ``dn_ready`` stays low for 16 cycles after every reset and in every link
   restart. While it is low, the partition counts no ``dn_req_credit`` pulse,
   accepts no flit and sends no ``dn_rsp_credit``. The 16 cycles
   must cover the round trip from the partition's ``dn_ready`` register to
   the link layer and back to the partition's input registers. With the four
   port registers of the switch on that path, the link layer must send no
   flit and no credit pulse later than 12 cycles after ``dn_ready`` falls at
   its pins, and the interface specification must state that bound.
2. Every ``up_req_credit`` pulse that a partition sends before ``up_ready``
   rises must reach the router before the rise does, and the router ignores
   pulses while the port's ``up_ready`` is low. Both signals therefore pass
   the same number of registers from the partition to the router. The first
   version of the messages model, whose scheduler kept issuing during the
   wait, found a pulse arriving after the rise and decrementing the fresh
   count.
3. In a link restart the partition waits for every merge credit to come back
   and for an empty read pipeline and skid buffer before it drops its merge
   credits, because the merge grants the full staging depth at the next rise
   of ``up_ready``. The merge keeps returning credits while ``up_ready`` is
   low.
4. The requests still queued are discarded when ``dn_ready`` falls, because
   the router's counts start again from zero at the rise. A variant that kept
   them overran the egress queue.
5. From the cycle a tag times out, every flit for it (data or error) counts
   toward its quarantine, also while the timeout answer is still waiting to
   leave, and none is written to the reorder buffer. A flit in the input
   register in the cycle of the timeout is taken first, and if it completes
   the response the timeout is dropped. A timed-out tag always passes through
   quarantine and leaves it one cycle later when its flits are already in.
6. A request dropped for an uncorrectable header word gives back its link
   credit and its tag at once.
7. A quarantined tag is freed only by its late flits or by a link restart
   with ``dn_ready`` low, never by the re-enable alone.
8. The skid buffer holds at least 6 flits. The reservation counts every flit
   from selection until it leaves the output register, including both flits
   of a read at selection and the flits in the select register, macro output
   and read data register. With the release seen one cycle later, 4 flits
   are in flight at each selection of a full-rate stream, and the next read
   needs 2 more. A depth of 4 or 5 costs full rate, and a select that checks
   only the skid occupancy overflows it.
9. Releasing a tag in the cycle after its selection is safe. Its rows are
   read at the latest in the first cycle in which it can be allocated again,
   and a flit of the new request is written two cycles later at the
   earliest.
10. A timeout answer is made from the tracker and reads no row. A link error
    flit is written to row 0 over any flit held there, and it counts as all
    missing flits of a timed-out tag.
11. With these rules the only flits that the partition drops in operation are
    late flits of timed-out tags and flits that arrive while ``dn_ready`` is
    low. Any other flit means a fault in the link layer or the partition.
12. A rise of ``cfg_port_enable`` while the port is in reset or already in a
    link restart needs no second restart, and a port enable restored by reset
    is not a rise.

A skid depth of 5 was also tried once, by editing ``SKID_DEPTH`` in the
pipeline model, and it failed the full-rate assertion like the depth of 4.

Broken variants
---------------

Each variant sets the constant ``FAULT`` in a copy of its model. The
counterexample can differ from run to run, because the two verifier threads
search in a different order, so each variant may fail on any of the
properties listed for it in ``model/Makefile``. The steps below are those of
the recorded run.

.. list-table::
   :header-rows: 1
   :widths: 14 40 34 12

   * - Variant
     - Fault
     - Fails on
     - Steps
   * - messages 1
     - re-enable frees quarantined tags without a link restart
     - tag index reused while a request still owns it
     - 18
   * - messages 2
     - ``dn_ready`` rises without the round-trip wait
     - link credit overrun
     - 10
   * - messages 3
     - restart before the merge credits are back
     - credits within their grants
     - 19
   * - messages 4
     - late flits are forgotten until the timeout answer has left
     - quarantined tag waits for a flit that is not coming
     - 12
   * - messages 5
     - a dropped request keeps its link credit
     - progress (liveness)
     - 62
   * - pipeline 1
     - skid buffer of 4 flits
     - reservation stalls the select at full rate
     - 9
   * - pipeline 2
     - select checks skid occupancy instead of the reservation
     - skid buffer overflow
     - 16
   * - pipeline 3
     - flit ignored in the cycle its tag times out
     - quarantined tag waits for a flit that is still coming
     - 6

Testbench scenarios
-------------------

The top-level testbench must repeat each counterexample that the models
produced as one of the following scenarios. Port p is any port, and T is
``tag_timeout``.

1. Quarantine and re-enable (messages 1).

   a. Send a read to port p and let the link layer hold its answer.
   b. Let the tag time out and check that error code 4 goes up.
   c. Clear and set bit p of ``port_enable``.
   d. Check that ``dn_ready[p]`` is low for at least 16 cycles before the
      index of the timed-out tag appears again on ``dn_req_flit``, and that
      requests to port p are refused with code 1 until then.
   e. In a second run without the re-enable, send the late answer after
      four further uses of the other tags, and check that it is counted as
      stale and never goes up.

2. Short reset with credits in flight (messages 2).

   a. Release reset and let ``dn_ready[p]`` rise.
   b. While the link layer's initial ``dn_req_credit`` pulses are still on
      their way, assert ``rst_n`` for the 4 cycles that the interface allows.
   c. Have the link layer keep sending flits and credit pulses for the 8
      cycles that the interface allows after it sees ``dn_ready[p]`` low.
   d. Check that ``dn_ready[p]`` stays low for 16 cycles after the reset, and
      that afterwards the switch never has more requests of a class
      outstanding on port p than the link granted after the last rise.

3. Restart with a response in staging (messages 3).

   a. Stop ``up_rsp_credit`` so that a response of port p, such as a timeout
      answer, waits in the merge staging buffer.
   b. Clear and set bit p of ``port_enable``.
   c. Check that ``dn_ready[p]`` stays high until the staged response has
      been sent, then return uplink credits.
   d. After the restart, complete more responses on port p than the staging
      buffer has slots, and check that every flit arrives once and in order.

4. Late answer before the timeout answer leaves (messages 4).

   a. Send a read to port p and hold its answer past the timeout.
   b. Stop ``up_rsp_credit`` so that the timeout answer waits.
   c. Send the late answer, once as two data flits and once as an error
      flit.
   d. Return uplink credits and check that error code 4 goes up once and
      the late flits are counted as stale.
   e. Check that the tag comes back, by having all tags of port p
      outstanding at once afterwards.

5. Dropped request and its link credit (messages 5).

   a. Arm an egress injection of a double-bit error in word 0 on port p.
   b. Send one request to port p and check that it never appears on
      ``dn_req_flit`` and that no answer comes from the switch.
   c. Hold back ``dn_req_credit`` returns and send as many requests per
      class as the link granted. Check that all of them leave.

6. Mixed stream at full rate (pipeline 1).

   a. Keep ``up_rsp_credit`` returned every cycle.
   b. Have port p's link return a read, a one-flit response and another read
      back to back, then a long stream of reads.
   c. Check that the port's flits leave in consecutive cycles with no gap
      once the stream has started.

7. Skid buffer under a credit stall (pipeline 2).

   a. Stop ``up_rsp_credit`` on both lanes.
   b. Complete more than 14 flits of one-flit and two-flit responses on
      port p, enough to fill the 8 staging slots and the 6-flit skid buffer.
   c. Return uplink credits and check that every flit arrives once, in age
      order, with the two flits of each read in order.

8. Answer in the timeout cycle (pipeline 3).

   a. For each delay from 16T - 2 to 16T + 34 cycles after the request is on
      ``dn_req_flit``, answer a read to port p, once as two flits back to
      back and once as an error flit.
   b. After each, check that exactly one answer went up (the response or
      error code 4) and that all tags of port p can be outstanding again.

9. Pulse order at a restart (found on the first messages model).

   a. Hold back ``dn_req_credit`` on port p so that requests wait in its
      egress queue, and clear bit p of ``port_enable``.
   b. Set the bit again and return link credits.
   c. After ``dn_ready[p]`` has risen, send requests of one class to port p
      with link credits held back, and check that the router admits exactly
      ``credit_limit`` of them before the first credit returns.

The scenarios are part of the testbench runs below, most of them on every
port. A run is named by its plusargs, and ``make bench`` runs them all.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Scenario
     - Run
     - What the run does
   * - 1
     - ``+test=timeout``
     - Timed-out tags of every port stay out of use, requests to a disabled
       port are refused with code 1, and a restart holds ``dn_ready`` low
       for exactly 16 cycles before a quarantined index is used again. On
       port 2 the late answer comes after every other index has been used
       four times or more, and is counted as stale.
   * - 2
     - ``+test=reset``
     - Two resets of 4 cycles, the second a few cycles after every
       ``dn_ready`` rose. Each link keeps sending stray flits and its
       remaining initial credit pulses for 8 cycles after the fall. Every
       low phase of ``dn_ready`` must last at least 16 cycles, and with the
       link credits then held each port sends exactly the 16 requests of
       one class that its link granted after the last rise.
   * - 3
     - ``+test=restart``, ``+test=timeout``, ``+test=ordering``
     - Every port is restarted while all its responses wait in the merge
       staging buffer, skid buffer and tracker with the uplink held.
       ``dn_ready`` must stay high until they have left, in allocation
       order. All tags of each port are used again afterwards.
   * - 4
     - ``+test=timeout``
     - Timeout answers of two ports at a time wait for the uplink while
       late data and error flits arrive. Each tag gives one timeout
       answer, the late flits count as stale, and all tags are outstanding
       at once afterwards.
   * - 5
     - ``+test=errors``
     - A double-bit error in header word 0 or 1 drops a request on every
       port. It never reaches the link and gets no answer, and the port then
       sends 64 requests on the link credits it holds.
   * - 6
     - ``+test=fullrate``
     - On every port the link answers a read, a write and 20 more reads
       back to back. The port's 43 flits must leave in consecutive cycles.
   * - 7
     - ``+test=restart``, ``+test=ordering``
     - With the uplink held every tag of every port completes behind a full
       staging and skid buffer, with stale flits of the current generation
       for each complete tag. Every flit must then leave once and oldest
       first.
   * - 8
     - ``+test=window``
     - With ``tag_timeout`` at 1, every port gets answers from 14 to 50
       cycles after the request, once as two read flits and once as an
       error flit. Exactly one answer goes up for each read, both outcomes
       are seen, the counters agree, and all 64 tags are outstanding at
       once afterwards.
   * - 9
     - ``+test=refused``
     - Each port is restarted with requests queued behind held link
       credits. Right after the restart one class takes its 16 fresh link
       credits and exactly ``credit_limit`` places in the switch, and the
       next two requests are refused after the admission timeout.
