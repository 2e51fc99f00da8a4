Second mutant runs
==================

The testbench of commit a9b7ae9 (every port at full tag occupancy,
out-of-order links, injection and restarts on every port) raised the top's
mutant catch to 83.3% of 30, against the 85% needed. Five of its drawn
mutants and two of its control mutants survived:

.. code-block:: text

   note: survivor 3 (all): rtl/mxs_clock_gate.sv:11: ...scan_en stuck at 1 at pin SE of u_merge.g_uplink[0].u_uplink_gate.u_gate
   note: survivor 5 (all): rtl/mxs_port.sv:203: u_port2.dn_ready stuck at 1 in 'end else if (!dn_ready) begin', in the logic of u_port2.dn_rsp_credit
   note: survivor 8 (all): rtl/mxs_reorder_buffer.sv:134: '!chosen_timeout_q' stuck at 1, in the logic of u_port7.u_reorder.issue_read
   note: survivor 20 (all): rtl/mxs_tag_tracker.sv:321: u_port5.u_tracker.older[2881] stuck at 1
   note: survivor 27 (all): rtl/mxs_tag_tracker.sv:261: u_port5.u_tracker.g_tag[43].state_q[1] stuck at 0 in 'state_q != TAG_FREE', in the logic of u_port5.u_tracker.tag_busy
   note: survivor 90 (control): rtl/mxs_tag_tracker.sv:183: the case match for 'TAG_ACTIVE: begin' stuck at 1, in the logic of u_port0.u_tracker.g_tag[33].error_d
   note: survivor 97 (control): rtl/mxs_tag_tracker.sv:172: the arm 'if (fill_hit) begin' is never taken, in the logic of u_port3.u_tracker.g_tag[47].error_d

Each survivor was studied against the interface document, and no RTL was
changed. The new checks and runs are general. They run on every port, and
they sweep the tag indexes where the behaviour depends on the index.

New checks and runs
-------------------

The uplink register that survivor 3 reloads in every cycle leaves
``up_rsp_flit`` changing while ``up_rsp_valid`` is low, which the interface
did not fix. The RTL gates both 320-bit flit outputs on their valid, so the
interface now states that a flit output keeps the last flit sent while its
valid is low (its value from a reset to the first flit is free). The
scoreboard checks this on both uplink lanes and all eight ``dn_req_flit``
ports in every cycle of every run. It also checks that every low phase of
``dn_ready`` lasts at least 16 cycles, a reset included.

Survivor 27 makes tag 43 of port 5 look idle while it waits for its
response, so a link restart can drop ``dn_ready`` under it. The new run
``restart`` makes each tag index in turn the last active tag of a port when
a restart starts, and the scoreboard fails a restart whose ``dn_ready``
falls while a tag is active. Even ports take the even indexes and odd ports
the odd ones, so each index is swept on four ports and each port on half its
indexes (32 restarts per port), which keeps the run within the bench's time.

Survivor 90 lets a stale error flit of the current generation mark a
complete read as an error, so only one of its two flits would go up. The
``restart`` run holds the uplink, spends its credits on configuration
reads, fills the merge staging and skid buffer of three ports at a time, and
then completes all 64 tags of each port. Every complete tag then gets a
stale error flit and a stale read flit of its current generation, each port
is restarted while all its responses wait, and the responses must leave once
each, oldest first. This also covers the protocol models' scenarios 3 and 7
with every tag in use.

The protocol models' counterexamples are now all tests (the section
"Testbench scenarios" of the protocol models document names the run for
each). The new run ``window`` answers reads on every port from 16T - 2 to
16T + 34 cycles after the request (T = 1), as two read flits and as an error
flit, and the reference model now accepts either outcome inside the timeout
window. The ``reset`` run adds two 4-cycle resets, the second while the
links still send their first credits, with links that keep sending for 8
cycles after the fall. The ``fullrate`` run adds a read, a write and 20
reads back to back on every port, whose 43 flits must leave in consecutive
cycles. The ``refused`` run checks after each port's restart that one class
takes exactly its 16 fresh link credits and ``credit_limit`` places.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Testbench
     - All mutants caught
     - Control mutants caught
     - Needed
   * - erinome_mxs
     - commit a9b7ae9, 10 runs
     - 25 of 30 (83.3%)
     - 18 of 20 (90%)
     - 85% and 70%
   * - erinome_mxs
     - this change, 12 runs
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 85% and 70%
   * - mxs_port
     - commit a9b7ae9, 10 runs
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 85% and 70%
   * - mxs_port
     - this change, 12 runs
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 85% and 70%

Both mutant runs were made on commit 1b10c71. The 12 runs take 32.0 s of
simulation in sign-off's top-level bench check (23.3 s for the 10 runs
before) and 29.4 s in the partition's, against the 40 s budget. They cover
100% of the lines and 99.4% of the branches at the top (commit 7033a12) and
100% of both in the partition. Some lines from the top's report and its
mutant table:

.. code-block:: text

   all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)
   3,all,caught,test=config,rtl/mxs_clock_gate.sv:11: ...scan_en stuck at 1 at pin SE of u_merge.g_uplink[0].u_uplink_gate.u_gate
   20,all,caught,test=refused,rtl/mxs_tag_tracker.sv:321: u_port5.u_tracker.older[2881] stuck at 1
   27,all,caught,test=restart,"rtl/mxs_tag_tracker.sv:261: u_port5.u_tracker.g_tag[43].state_q[1] stuck at 0 ..."
   90,control,caught,test=restart,"rtl/mxs_tag_tracker.sv:183: the case match for 'TAG_ACTIVE: begin' stuck at 1 ..."

Survivor 3 fails the first run that sends a flit upward and then leaves the
lane idle. Survivor 20 was caught in the ``refused`` run, where the answers
after port 5's restart made tags 1 and 45 the two oldest complete tags, not
by a sweep (see below). The partition's three survivors are those of the
run before: the fill that clears the received flits of tag 59 inverted, the
match of tag 40 inverted in the same logic, and the reset of the
partition's response valid held off (rtl/mxs_reorder_buffer.sv:336).

Survivors left
--------------

Survivor 5 lets the response credit counter of port 2 keep returning
credits while ``dn_ready`` is low. The counter is non-zero only while credits
are still owed from the 8 granted at the rise of ``dn_ready``, and it stays
so only while the link returns a flit in every cycle from the first credit
on. The ``restart`` run now does this with stale flits on every port and
restarts each port again at once, which reaches the mutant's condition. That
step fails on the RTL itself (see below), so the top's mutant run above was
made without it and survivor 5 was not yet tried against it.

Survivor 8 issues a macro read for a timeout answer, whose data the read
data register replaces with zeros. It changes only a read that no output
uses, which the sign-off check sets aside on a small design but could not
decide at the top.

Survivor 97 leaves a stale error bit in a tag until its first response flit
arrives. Every flit that completes a tag rewrites the bit, so it can only
reach a timeout answer, whose header is made from the tag and does not use
it.

Survivor 20, caught here only by chance, makes tag 45 of port 5 look older
than tag 1. Such a mutant shows only at
a selection in which tag 1 is the oldest complete tag and tag 45 the next
oldest, because the select picks the tag that is older than every other
complete one. Each selection tests one such pair, and a selection sends at
least one flit upward, so testing all 4,032 ordered pairs of each port needs
at least 16,000 cycles of uplink time for eight ports, which does not fit
the bench's 40 seconds. The ``ordering`` and ``restart`` runs test the pairs
of neighbouring ages in random and in index order on every port.

Fault found in the RTL
----------------------

The stale-flit step of the ``restart`` run (commit 8a5bdaa) failed on
every port at both of its restarts:

.. code-block:: text

   FAIL cycle 3008: port 0: dn_req_valid 0 and dn_rsp_credit 1 while dn_ready is low, 0 cycles after it fell
   FAIL cycle 3038: port 0: dn_req_valid 0 and dn_rsp_credit 1 while dn_ready is low, 0 cycles after it fell

A link flit taken in the last cycle before ``dn_ready`` falls gets its
response credit in the first cycle in which ``dn_ready`` is low. The credit
logic of ``mxs_port`` tests the registered ``dn_ready``, which is still high
at the edge where it falls. The interface requires the credit outputs of an
interface to be low while its ready is low, and a link that drops its credits
on the fall and counts this pulse holds 9 credits after the next rise. The
credit logic now clears its credits when the restart's next state is down,
in step with the fall of ``dn_ready`` (commit 9ea6fc1), and the whole bench
passes again (sign-off's bench check, 15 of 15 items). The mutant runs above
were made on the commit before the stale-flit step. The mutant and coverage
checks on the fixed RTL are recorded in the run record of the RTL freeze.
