First mutant runs
=================

Sign-off's mutant check ran on the first testbench (ten runs, about 4 s in
Verilator) at both levels, on the RTL of commit 49d2c87. Each level draws 30
mutants over all modules and 20 more in control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants caught
     - Control mutants caught
     - Needed
     - Run time
   * - erinome_mxs
     - 19 of 30 (63.3%)
     - 12 of 20 (60%)
     - 85% and 70%
     - 29 min
   * - mxs_port
     - 25 of 30 (83.3%)
     - 13 of 20 (65%)
     - 85% and 70%
     - 13 min

Some lines from the top's report:

.. code-block:: text

   note: survivor 20 (all): rtl/mxs_tag_tracker.sv:321: u_port5.u_tracker.older[2881] stuck at 1
   note: survivor 104 (control): rtl/mxs_tag_tracker.sv:212: 'received_q == expected' stuck at 0, in the logic of u_port6.u_tracker.g_tag[45].freed
   note: survivor 99 (control): rtl/mxs_egress_queue.sv:147: u_port0.u_egress.g_class[3].class_read stuck at 0 ...
   note: survivor 1 (all): rtl/mxs_egress_queue.sv:92: u_port1.u_egress.inject_double_q stuck at 0

Most survivors sit in one tag, one queue entry or one port: tag 45 of
``u_port6`` never freed, one age-matrix bit of one tag pair, one bit of one
tag's timeout counter, one class list link, the double-bit injection of
``u_port1``, the response credits after ``dn_ready`` of ``u_port2``. The
runs keep few ports at high occupancy, the link models answer in order, and
injection and restarts are tried on one or two ports, so most tags of most
ports are never allocated and the age order is seldom tested between tag
pairs. One survivor (a clock gate's scan enable stuck at 1) shows only in
scan mode.

The cause lies in the testbench, not the RTL, so no RTL was changed. Better
runs are being written from the specification: every port in turn with all
64 tags in use and a link that answers out of order, injection of each kind
on every port and both queues, a link restart on every port, and timeouts on
many tags. Until they land, both mutant checks stand in ``signoff/pending``
with these figures. The same runs reach sign-off's 90% line and branch
coverage at both levels (measured in a scratch copy, not yet part of CI).
