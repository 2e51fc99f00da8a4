Trial of an SLVT clock tree and a shift hold pass
=================================================

Both levels' clock trees are built from RVT buffers. At SS the top's
registers are clocked 658 to 703 ps after the clock port, and the
partitions' registers 332 ps after their own ``clk`` pin. Sign-off derates
every clock path by 5%, so a port path whose two ends share only the root
loses most of that spread. The worst setup path of the top's whole run on
the layouts of commit ec432c3 shows it: the input delay of ``up_req_flit``
counts from a staging register at 685 ps, and the lane register that
captures it is clocked at 588 ps.

.. code-block:: text

   0.6853 ^ u_merge.g_port[4].u_staging.g_slot[2].data[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.3000    0.9853 ^ input external delay
   1.2546 ^ g_lane[1].u_lane.lane_flit[151]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -0.0186   slack (VIOLATED)

The same run misses shift hold from ``scan_in[32]`` to the first flop of a
top chain. The flow times only the functional mode, whose constraints cut
``scan_in``, so no repair pads that path.

Change tried
------------

Two changes were tried on a copy of the build, outside the main branch:

- The tree builder takes SLVT cells only (``BUFx4``, ``BUFx8``, ``BUFx12f``,
  ``BUFx16f`` and ``BUFx24`` with ``-buf_list``, the largest as the root) at
  both levels.
- The routed repair also times the shift mode. It sets ``scan_en`` to 1,
  lifts the top's false path from ``scan_in``, pads hold, and switches back.
  Hold does not depend on the period, so the functional clock serves.
  Reading the constraints a second time is not a way back, because the
  second reading adds another port delay at each port (the top's hold fell
  from -12.3 to -17.1 ps that way in a first attempt).

Trial 1 has the SLVT tree alone. Trial 2 adds the shift pass. Both were
built with ``make route`` at 6 threads, about six minutes for both levels,
and timed with ``make flat-timing budget-table``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ec432c3
     - Trial 1
     - Trial 2
   * - Top, flow's setup and hold (ps)
     - -12.5 and +0.7
     - +0.9 and +7.3
     - -19.3 and +7.4
   * - Partition, flow's setup and hold (ps)
     - +12.3 and +11.4
     - +24.2 and +11.6
     - +24.2 and +12.3
   * - Top registers at SS (ps)
     - 658 to 703
     - 441 to 486
     - 507 to 556
   * - Partition insertion at SS (ps)
     - 332
     - 236
     - 244
   * - ``u_port0`` clock pin at SS (ps)
     - 334
     - 196
     - 327
   * - Flat func setup at SS (ps)
     - -18.4
     - +0.9
     - -46.3
   * - Flat func hold at FF (ps)
     - -0.5
     - +6.9
     - +7.4
   * - Flat shift hold at SS and FF (ps)
     - +6.6 and -18.5
     - -28.2 and -26.5
     - +21.3 and +7.4
   * - Negative budget table entries
     - 30,348
     - 29,625
     - 23,240
   * - Top and partition cells
     - 134,299 and 49,240
     - 126,271 and 47,986
     - 126,480 and 48,766

The SLVT tree takes a third off the insertion delay at both levels, and the
top needs about 8,000 fewer cells, most of them hold buffers. The shift pass
closes the hold from ``scan_in`` at both corners.

The two trials differ only by the partition's shift-mode hold buffers, yet
the top's alignment gave each partition's clock pin 130 ps more delay in
trial 2. The partitions' registers then trailed the top's by 43 to 86 ps at
SS, and flat setup fell to -46.3 ps. The top's result follows the link
window alignment more than the tree, and that step needs work before either
change is taken.

Not run
-------

No sign-off run was made on either trial's layouts. Neither change is on the
main branch, because the whole sign-off runs of this session were made on
the layouts of commit ec432c3.
