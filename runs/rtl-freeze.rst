RTL freeze
==========

The RTL of both levels is frozen from commit 6089e09. A later change to
``rtl/`` needs a reason from a report, a design review row or a failing test,
given in its commit message and in a run record, like the two changes below.

Last changes
------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Commit
     - Change
     - Reason
   * - 9ea6fc1
     - ``mxs_port`` clears its link response credits when the restart's next
       state is down, so ``dn_rsp_credit`` stops in step with the fall of
       ``dn_ready``.
     - The ``restart`` run failed on every port at cycles 3008 and 3038:
       ``dn_rsp_credit 1 while dn_ready is low, 0 cycles after it fell``
       (run record "Second mutant runs").
   * - 6089e09
     - The link restart's state and the tag states in ``mxs_tag_tracker`` use
       a plain case, so their unused codes hold.
     - Sign-off's gate-level runs at the top start the partition's RTL in a
       random state, and the unique case stopped all of them before reset
       (``mxs_port.sv:142: Assertion failed ... unique case, but none
       matched for '2'h3'``, 0 of 20 items). The synthesized partition
       netlist is the same before and after.
   * - ec4103c and eaad663
     - Each module with assertions keeps a flag that is set while its reset
       is low, and judges its assertions only once the flag is set.
     - Sign-off's gate-level runs of the partition start the top's RTL
       around the partition netlist in a random state, and the station's
       broadcast check, gated only by its reset input, fired at time 0
       before the reset had reached it (``mxs_port_station.sv:126:
       Assertion failed``, 0 of 24 items). Synthesis drops the flag with
       the assertions: the synthesized netlists of both levels are the same
       before and after.

The top-level timing misses (run record "Top-level timing after routing")
were studied for an RTL change to the top's own units, and none was made:
the worst paths are set by the clock tree's latency and by the clock gates'
advance on their registers, not by logic depth.

Coverage and mutants at the freeze
----------------------------------

Coverage now runs in CI with the other function checks (``make test``).

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - Partition
   * - coverage, lines and branches (90% needed)
     - 100% and 99.4%
     - 100% and 100%
   * - mutants, 30 drawn (85% needed)
     - 93.3% (28 of 30)
     - 96.7% (29 of 30)
   * - mutants, 20 in control logic (70% needed)
     - 95% (19 of 20)
     - 90% (18 of 20)

The figures come from the function checks of a CI run on a clean checkout of
commit f420d6c, whose RTL is the frozen RTL. The top's survivors are an
unused macro read for a timeout answer, a single-bit correction in one
egress decoder word of port 2, and a stale error bit that the first flit of a
tag rewrites. The partition's are two received-flit bits of single tags and
the reset of the reorder buffer's response valid.
