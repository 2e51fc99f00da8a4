Static drop at both levels
==========================

The whole sign-off runs of commit 16305dd left the static drop open at both
levels: 0.75% on VSS in the partition (share 0.7%) and 4.89% on VDD at the
top (share 2.3%). These runs found the causes and took both levels under
their shares. Each figure is sign-off's ``ir`` check, run alone with
``--only ir``, unless it is marked otherwise.

Partition
---------

The worst VSS point sat on a cluster of clock drivers between the two
reorder macro columns: ``macro_clock_6_buffer``, ``macro_clock_3_buffer``,
the leaf buffer ``clkbuf_leaf_172_clk`` beside which both had been placed,
and that leaf's parent, all in one row within 1 um. Each macro's clock buffer
was placed beside the leaf buffer nearest the macro's clock pin, so two
macros could pick the same leaf. The second worst point was another such
pair. The clock tree stage now gives each macro the nearest leaf that no
other macro has taken (commit dbccc38). The reorder macros then take leaves
up to 30 um away, and the partition still meets timing.

.. list-table::
   :header-rows: 1

   * - Partition
     - VDD
     - VSS
     - Setup / hold, flow (ps)
   * - macro buffers may share a leaf (16305dd)
     - 0.51%
     - 0.75%
     - +12.8 / +10.7
   * - one macro buffer a leaf (dbccc38)
     - 0.51%
     - 0.57%
     - +12.3 / +11.4

The constraint audit of the partition (``clocks``, ``sdc``, ``constrained``,
``exceptions``) passed in a run of its own with six times the tools'
time-outs, on the layout of commit a1409f3, in 4,523 s:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4523 s
   PASS  constrained  19 of 19 items passed, 4523 s
   PASS  clocks       10 of 10 items passed, 4523 s
   PASS  sdc          20 of 20 items passed, 4526 s
   figures: timed_endpoints=36352 exceptions=2 excepted_endpoints=0

Top
---

The drop grew steadily from south to north and from the edges to the
centre: below 0.1% over the west and east thirds, 2 to 3% over the
north-centre band where the lane inputs, the router and the merge sit, and
4.89% on the top row, 14 um north of the last M8 VDD strap. Three causes
were found.

- The analysis fed each bump at one point on its M9 strap, where the
  specification models a bump as feed points under a 16 um pad. The grid
  stage now lists each site with the pad's extent along its strap, and
  ``scripts/power_sources.py`` covers that extent with a point every strap
  width (ten points a bump).
- Each rail's bump rows were counted up from the south edge, which left the
  last VSS row 40 um below the north edge, where the logic is densest. The
  rows are now counted down from the north edge, 10 um (VDD) and 30 um (VSS)
  below it, still 40 um apart per rail.
- Between M8 straps 20 um apart, the current ran up to 10 um along M5 straps
  0.12 um wide (3.9 ohm/um in sign-off's sheet resistance of 0.463
  ohm/square), and 14 um at the north edge. The M8 straps now come every
  10 um and the M5 straps are 0.216 um wide, which leaves at most about 5 um
  of 2.1 ohm/um strap.

.. list-table::
   :header-rows: 1

   * - Top
     - VDD
     - VSS
   * - one point a bump, old grid (16305dd, whole run, analysis log)
     - 4.89%
     - not printed
   * - points under the pads, rows from the north edge, old grid (16305dd)
     - 4.45%
     - 2.38%
   * - the same with M8 every 10 um and M5 0.216 um (71c8385)
     - 1.90%
     - 1.46%

.. code-block:: text

   fail pending/*: nothing fails under the pending row erinome_mxs:ir: remove the row
   drop/VDD: 1.8986 % (at most 2.3), 13.3 mV at clkbuf_leaf_5__038149_ (317.304, 305.91)
   drop/VSS: 1.4606 % (at most 2.3), 10.2 mV at hold78441 (320.247, 308.34)
   note: static, with ideal supplies: VDD at the 1500 points of power.sources; VSS at the 1315 points of power.sources

The two levels' worst drops add to 2.47% on VDD and 2.03% on VSS, within
the specification's 3% per rail.

Timing of the new layouts
-------------------------

The partition's new clock buffers changed its timing views, and the top's
new grid has twice the stacked vias from M5 to M8 through M6 and M7. Their
shares of the change in the top's timing were not separated. The
first top run on both (``grid-ir`` in the run table) ended at -57.0 ps setup,
with the link inputs of ``u_port3`` and ``u_port4`` 34 ps short of hold at
SS. The alignment had centered each partition's link hold window at the fast
corner only, and its delay buffers move the clock about twice as far at the
slow corner. It now centers each side at its worse corner (commit 71c8385),
which left one link input of ``u_port4`` 4.4 ps short at SS, and setup at
-71.4 ps (TNS -24.4 ns). This is the layout of the whole sign-off runs of
this round.

Two more runs were not adopted:

- ``top-skew``: the top's tree built with a skew bound of 100 ps instead of
  25, so that the tree builder could spend skew on the gated registers that
  are clocked ahead of their launching registers. Setup fell to -71.7 ps
  with a TNS of -46.9 ns, and hold to -19.9 ps.
- ``link-pad``: the routed repair gave each link input under 5 ps of hold a
  delay buffer of its own. Hold closed (+4.7 ps), but the two buffers were
  legalized away from their 2 um nets, because no rows lie between the die
  edge and the partitions, and one link input then missed setup by 224 ps.

Not checked in these runs: drc and the remaining layout checks of the top,
which the whole run of this round covers.
