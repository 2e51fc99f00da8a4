Grid landings at the top
========================

The partition ties each register file's M4 supply bars to M6 through M5
straps of 0.408 um, eight over each macro. Every crossing of a strap and a
bar carries a via array whose M4 landing pdngen sizes to the crossing. The
register files have no layout in the kit, so the partition's GDS holds the
landings without the bars under them. In the partition's own sign-off run
the deck draws the macros' LEF pins and the landings merge into the bars,
but at the top the partition is a layout like any other and the landings
stand alone. The top's drc check on the layouts of commit ec432c3 failed on
two rules that stock blocks do not break:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 5874 s
         fail rule/M4.S.2: 110 of 'Min. horizontal spacing between M4 : 40nm' at (536.02, 106.00) in erinome_mxs, (536.05, 106.00) in erinome_mxs, (536.02, 109.12) in erinome_mxs and 107 more
         fail rule/M4.W.3: 2831 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (532.84, 104.88) in erinome_mxs, (534.59, 104.88) in erinome_mxs, (535.00, 104.88) in erinome_mxs and 2828 more

Diagnosis
---------

M4.W.3 fires on every M4 shape narrower than 0.481 um whose vertical edges
are an even multiple of the 24 nm minimum width. Each landing filled the
bar's full 0.096 um, four times the minimum. Each marker sits on a vertical
edge of a landing, at every strap of every macro in the windows that the
deck ran.

M4.S.2 has a cause of its own. Its 110 markers lie in pairs at x = 47.192
and 47.216 um of a partition (536.02 and 536.05 in ``u_port5``, 58.47 and
58.50 in ``u_port0``), which is the east end of the supply bars of the
128x64 macros in the column placed flipped (``u_reorder.g_macro[0]`` to
``[2]`` at x = 38.88 um). The grid's offset of 0.6 um put the eighth strap
from 46.836 to 47.244 um, across the bar end at 47.192 um and past the
macro edge at 47.24 um. Its landing was cut at the bar end, and the macro
draws its signal pins 24 nm beyond that end, where the router's M4 wires
meet them:

.. code-block:: text

   M4 landing of the eighth strap   (46.836, 103.824) to (47.192, 103.920)
   M4 wire on a macro signal pin    (47.216, 103.824) to (47.400, 103.848)

The 64x64 bars end 72 nm from their pins, so their clipped landings broke
only M4.W.3.

Fix
---

Two settings of the partition's power grid and one step of its grid script
changed (commit b40e96b):

- The eight straps over each macro are centred on its 8.36 um width, at an
  offset of (8.36 - 7 x 1.08) / 2 = 0.4 um. Every landing is then a full
  0.408 um wide and ends at least 0.17 um short of the pin column.
- After pdngen, each M4-to-M5 via whose landing is taller than
  ``macro_landing_height`` (0.072 um) is copied with its M4 trimmed about
  its centre, and every landing over a macro is placed again with the copy.
  A 72 nm landing is three times the minimum width, encloses the 24 nm cuts
  by 24 nm above and below, and lies inside the 96 nm bar.

``make macro-landings`` now counts the landings by size in its pass line.
Its shifted-macro case still fails the check.

Runs
----

On this branch the top of the current outline (782 rows, commit b40e96b)
does not route. Detailed routing leaves 1,035 violations along the
partitions' north edge at y = 213.0 to 214.4 um, and the ECO stage stops on
RCX-0577. That edge moved with the new outline, while the grid change lies
over the macros, 100 um further south. The top was therefore judged on the
layouts of commit ec432c3 with the grid change applied (commit 0745d3d,
which is 358ef7c with b40e96b and cf4b1ee), so that the grid is the only
difference from the failing run above. The partition was checked on both
outlines. Both levels were built with ``make route THREADS=4``, and each
check ran with ``-j 4``.

The top's drc check passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5074 s
         note: the deck ran on 465 of the die's 2325 windows; --seed draws others
         note: 321141 markers lie in 13 rules that stock blocks break too, and are not judged

Of its 465 windows, 33 hold landings (1,855 landing shapes, some cut by a
window edge), and 11 cover the pin edge of the flipped 128x64 column where
the M4.S.2 markers were. Every landing of the routed layouts was also
measured in its GDS with KLayout, against the two rules as stated above.

.. list-table::
   :header-rows: 1

   * - Figure
     - ec432c3
     - 0745d3d (grid change, ec432c3 outline)
     - b40e96b (grid change, 782 rows)
   * - Landings in the top's GDS (um)
     - 21,024 of 0.408, 2,112 of 0.356 and 864 of 0.308, all 0.096 tall
     - 24,000 of 0.408 x 0.072
     - top not routed
   * - Landings with other M4 closer than 40 nm along the track
     - 600 in the top, 75 in the partition
     - 0 in the top
     - 0 in the partition
   * - Top drc, M4.W.3 and M4.S.2 markers
     - 2,831 and 110
     - 0 and 0 (pass)
     - not run
   * - Top drc, stock markers
     - 321,964
     - 321,141
     - not run
   * - Partition drc, lvs, grid and routing
     - pass
     - pass
     - pass
   * - Partition ir, VDD and VSS
     - 0.507% and 0.566% (pass)
     - 0.544% and 0.834% (fail)
     - 0.754% and 0.542% (fail)

``make macro-landings`` passes on both partitions with 3,000 landings of
0.408 x 0.072 um, and its shifted-macro case fails as it must.

Open
----

The partition's ir check fails on both layouts with the grid change, and
passes on both without it. The 782-row partition of commit 2726210, built
and checked the same way, gives 0.514% on VDD and 0.593% on VSS.

The macros' own points moved by a few hundredths of a percent (at the worst
macro, VDD 0.507% to 0.544% and VSS 0.566% to 0.542%), and the 99.9th
percentile of the cells' drop stayed between 0.25% and 0.31% in all four
runs. Each worst point is a macro's clock buffer beside a leaf buffer of
the register tree. With the grid change both drivers are BUFx12f, stacked in
adjacent rows beside a macro halo, where the rail is fed from one side only.
On commit 2726210 they are BUFx6f, side by side in one row:

.. code-block:: text

   0745d3d  drop/VSS 0.83414 % at clkbuf_leaf_153_clk (37.26, 109.62), with macro_clock_1_buffer
   b40e96b  drop/VDD 0.75443 % at macro_clock_7_buffer (26.946, 100.17), with clkbuf_leaf_99_clk
   2726210  drop/VSS 0.59343 % at macro_clock_3_buffer (20.412, 42.66), with clkbuf_leaf_57_clk

The strap offset moves M5 straps that global placement sees, so the
placement differs from global placement on. The landing trim alone leaves
global placement unchanged (the same as commit ec432c3 on that outline),
but the routes, the repairs and the fill differ after it. A trial with the
trim alone and the offset left at 0.6 um (commit 3f15f0c, on 782 rows,
not for the main line) passes ir at 0.542% on VDD and 0.567% on VSS,
although 10 of its 12 macro clock buffers are BUFx12f. The builds with the
full change have 8 and 11 such buffers, commit 2726210 has 7, and commit
ec432c3 none. So the size of those buffers does not decide the drop alone,
and where a pair lands does. Two layouts with the centred straps failed and
three without them passed, which is too few to tell a cause from chance.
The ir miss therefore stands against the strap offset until a run shows
otherwise. The trial keeps the M4.S.2 cause (the eighth strap across the
128x64 bar ends), so it is no fix on its own.

The top of the current outline was not routed, so its drc was not run on
782 rows. The top's drc ran on 465 of its 2,325 windows, as every top run
does, and the KLayout measurement above covers every landing.
