Top-level timing after routing
==============================

These runs took the top on the 740 x 310 um die through the clock tree,
global and detailed routing at commit a69e72a with ``make route-top``, to
find why setup and hold miss after routing. The partition was routed once
and its timing views were kept for every run. Every figure is the flow's own
final report on extracted wires unless it is marked as a global-route
estimate. None of the runs met timing, and the flow is left as it was at
a69e72a, because no change beat that flow's own result.

Where the time goes
-------------------

The reference run (``top-base``, the flow unchanged) ends 51.5 ps short of
setup and 17.8 ps short of hold. Its worst paths fall into a few groups.

.. list-table::
   :header-rows: 1
   :widths: 46 11 11 32

   * - Path (SS)
     - Slack (ps)
     - Skew (ps)
     - Cause
   * - ``u_port7/up_rsp_valid`` to the station's response gate enable
     - -51.5
     - -39
     - gate clocked 360 ps ahead of its registers
   * - ``up_req_flit[236]`` to a lane input register
     - -38.0
     - -110
     - OCV against the mean clock, and hold buffers
   * - staging ``read_slot`` to an uplink register
     - -35.2
     - -88
     - wire and repeaters across the merge
   * - route register to ``g_station[7]`` request register
     - -30.2
     - -107
     - 318 um of wire at 1,240 ps/mm
   * - ``g_station[2]`` response valid to a staging slot gate enable
     - -22.0
     - -273
     - gate clocked 270 ps ahead of its registers

The tree builder balances the top's registers to within about 70 ps at each
corner, but at a latency of about 690 ps at SS and 395 ps at FF. At the tree
stage the registers sit at 663 ps, and a tree built for the top alone ends at
570 ps, so balancing against the partitions' insertion delay in their timing
view (296 to 390 ps at SS) costs every top register about 90 ps. Most of
the rest comes from the clock gates. Each gate hangs about ten buffer levels
below the root, and the tree behind it is padded until its registers match
the others, so the gates are clocked 30 to 360 ps ahead of their registers. An enable then loses that advance and
the gate's 71 ps of setup at SS. Port paths suffer from the latency itself,
because the mean clock arrival and a port register share only the root, and
5% OCV on both sides costs about 70 ps at SS.

The long buses run at 1,240 to 1,730 ps/mm against about 330 ps/mm for
well-repeated wires, by the router's own estimate of the best wiring. At the
default area price the repairs stop adding repeaters long before that,
although the band has almost three times the cells' area still free.

What was tried
--------------

Own clock trunk for the partitions (``top-trunk``, ``top-trunk-gates``).
The partitions' clock pins were taken off the top's tree while it was
built, and then fed from a second root at the clock pin with a tree of
their own. The top's registers came down to 570 ps at SS and the tree stage
ended at -5.9 ps instead of -20.6 ps. Where every partition was then late,
the alignment script delayed the top's root instead, which evened the link
hold windows in one round. After global routing, however, the windows
closed, because a partition and the top's registers now share only the
clock pin and lose the common-path credit of the shared tree.

.. list-table::
   :header-rows: 1

   * - Link hold at FF, global route (ps), inputs / outputs
     - ``u_port0``
     - ``u_port3``
     - ``u_port7``
   * - shared tree (``top-base``)
     - +44.5 / -36.7
     - +32.2 / -9.0
     - +36.9 / -27.6
   * - own trunk (``top-trunk-gates``)
     - +71.9 / -81.7
     - +34.8 / -51.8
     - +31.1 / -48.8

Windows below zero cannot be centered, so hold repair added 43,000 buffers
at global route and the run ended at -220 ps.

``top-trunk-gates`` also rebuilt the gate trees as described next, and
priced area as in ``top-price`` from global route on.

Long nets on M4 to M7 (``top-trunk``, ``top-trunk-gates``). Every functional
net of 80 um or more (6,450 nets) was kept to M4 to M7. Placement then needed
419 repeaters instead of 1,887, but the request bus still ran at 1,400 ps/mm
at global route, and the nets compete with the clock trunks on M6 and M7.

Shallow trees behind the clock gates (``top-gates``, with the area price of
``top-price`` below). After the tree, each gate more than 200 ps ahead of its
registers (42 of 189) got a new tree of its own, and buffers ahead of the
gate took its registers back to their former latency. The station response
gates moved later, and the worst path of ``top-base`` closed. Once routed,
however, the delay chains ahead of the gates slowed more than the tree they
replaced, so the stations were clocked about 15 ps later against the
partitions at FF. Hold repair then padded the partition-to-station paths,
and with the stations' fences full the buffers landed far outside them.

.. list-table::
   :header-rows: 1
   :widths: 46 11 11 32

   * - Worst paths of ``top-gates`` (SS)
     - Slack (ps)
     - Span (um)
     - Cause
   * - ``u_port7`` status output to ``g_station[7]`` status register
     - -84.7
     - 350
     - hold buffers far outside the station fence
   * - ``u_port7/up_rsp_flit`` to ``g_station[7]`` response register
     - -67.4
     - 384
     - hold buffers far outside the station fence
   * - ``g_station[6]`` response valid to a staging slot gate enable
     - -66.7
     - 146
     - gate still 290 ps ahead of its registers

Repairs at a higher area price (``top-price``). With 1% of the period priced
at 15% of area instead of about 3%, placement ended at +22.7 ps instead of
+6.7 ps with ideal clocks, and hold after routing improved to -10.0 ps. Setup
after routing got worse, because the partition-to-station paths again
picked up hold buffers far from the stations.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 13 32

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Repair buffers
     - Register clock latency, SS and FF (ps)
   * - previous outline
     - -204.8
     - -90.1
     - -17.7
     - 78,251
     - 358 to 875 over both corners
   * - ``top-base``
     - -51.5
     - -3.76
     - -17.8
     - 64,471
     - 664 to 731, 358 to 431
   * - ``top-trunk``
     - -118.3 (global route)
     - -81.8
     - -43.1
     - not routed
     - not measured
   * - ``top-trunk-gates``
     - -220.0
     - -129.9
     - -70.8
     - 93,977
     - 572 to 677, 320 to 424
   * - ``top-gates``
     - -84.7
     - -18.6
     - -11.3
     - 65,606
     - 672 to 768, 376 to 461
   * - ``top-price``
     - -61.7
     - -10.9
     - -10.0
     - 62,785
     - 665 to 742, 377 to 443

Every routed run ended with no router violations. The spread of register
latency at one corner (67 to 105 ps) is the skew that matters for closure.
The skew in the flow's final report (461 ps for ``top-base``) mixes the FF
minimum with the SS maximum.

What is open
------------

Setup and hold are not met at the top, so the goal of this work was not
reached. The sign-off checks of slack, clocks and electrical limits were run
on the ``top-base`` layout. They read setup at SS as -47.7 ps, on the same
station response gate, followed by the lane input registers at -34.4 ps.
Hold reads -6.2 ps at SS and -12.3 ps at FF, against the flow's -17.8 ps.
No slew or capacitance limit is missed. The clock check's verdict on the
port registers had not been printed when this record was written. The bench
was not run, because no RTL was changed.

The findings point at the next changes:

- The station's response register is clocked through a gate whose enable is
  the partition's ``up_rsp_valid`` pin, and the tree builder pads the tree
  behind that gate by up to 300 ps. Clocking that register without a gate,
  or taking the gate's enable from a station register, removes the path.
- Hold buffers between a partition and its station must stay inside the
  station fence. A fence with room for them, or a repair limited to the
  stations' rows, is needed before the gate and clock changes above can pay
  off.
- The request and response buses need repeaters placed for the wire, not
  for the area price. A stage of registers halfway to the end stations, which
  the request path's spare cycles allow, halves the wire per cycle.

After the RTL freeze: routed repair and link hold windows
--------------------------------------------------------

Three changes after the freeze moved the top's timing, each run with
``make route`` at 8 threads. Figures are the flow's own reports on extracted
wires (setup at SS, hold at FF unless a corner is named).

Routed repair at any size of miss (``eco-any``). The routed repair used to
skip misses larger than 25 ps. Run on the top's routed database of commit
6089e09 (``route-freeze``), one round of the repair took 110 s on 4 threads
and took setup from -75.4 to -46.5 ps and hold from -8.2 to +1.5 ps, with
no router violation. A second round resized 7 cells and gained nothing, so
the stage runs one round whenever a miss is left (commit 841a641).

Wider macro straps in the partition (commit 5c1eb8a, for its IR drop) changed
the partition's routing, and with it its timing views. Its setup went from
+32.7 to +15.2 ps. The top rebuilt on those views (``route-straps``) ended
at setup -105.5 ps and hold -70.7 ps after the repair. The hold misses were
on link inputs that run straight from the top's ports into a partition:
``dn_rsp_flit[1764]`` into ``u_port5`` missed by 70.7 ps at SS and by
27.1 ps at FF. The top centers each partition's link hold window at FF by
delaying the partition's clock, and here the window (input hold slack plus
output hold slack) had shrunk to about 14 ps at FF, so the slow corner was
left short; the repair cannot add delay on a net from a port to a
partition pin, and left those misses as they were.

Extra hold at the partition's link inputs (commit 456652f). The partition's
repair kept 30 ps of extra hold at its link outputs only; it now keeps it at
its link inputs too. The windows at global route then measured 26 to 43 ps
at FF, and the top (``route-margin``) ended at setup -61.2 ps (TNS
-24.7 ns) and hold +0.1 ps, the partition at setup +12.8 ps and hold
+10.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Run
     - Before repair, setup / hold (ps)
     - After repair, setup / hold (ps)
     - Worst setup path after repair
   * - ``eco-any``
     - -75.4 / -8.2
     - -46.5 / +1.5
     - not read
   * - ``route-straps``
     - -144.4 / -70.9
     - -105.5 / -70.7
     - staging ``read_slot`` to an uplink register
   * - ``route-margin``
     - -95.5 / -2.4
     - -61.2 / +0.1
     - ``u_port6`` response output to ``g_station[6]`` response register,
       through the station's response gate
   * - ``top-no-small-buffers``
     - -90.8 / -2.7
     - -68.7 / -0.5
     - ``u_port7`` to ``g_station[7]`` request credit register

The worst paths of ``route-margin`` still run from a partition to its
station and from the router to the stations, through chains of repeaters:
``u_router.g_route[1].flit[43]`` reaches ``g_station[6]`` through six BUFx2
and BUFx3 repeaters of 48 to 85 ps each. ``top-no-small-buffers`` kept the
top's repairs off BUFx2 and BUFx3. Its total negative slack fell from
-24.7 to -8.7 ns, but its worst slack was 7.5 ps worse, and hold was left
0.5 ps short, so the flow keeps the smaller buffers. The station response
gate, clocked from the partition's ``up_rsp_valid``, is still on the worst
path, as the first part of this record found.

Flat timing of ``route-margin`` also found a shift-mode hold miss at the
first flop of a top chain (``scan_in[32]`` to ``g_station[1]``, -4.7 ps at
SS and -9.5 ps at FF), which the flow does not see because the functional
constraints cut the scan data inputs. Two runs timed those inputs in the
top's repair sessions, and neither was kept:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Run
     - Before repair, setup / hold (ps)
     - After repair, setup / hold (ps)
     - Finding
   * - ``scan-timed``: cut lifted
     - -400.5 / -24.6
     - -289.4 / -24.3
     - the wires from the west scan pins to the farthest chains miss the
       functional period by up to 400 ps, and the repairs spent themselves
       on them
   * - ``scan-hold``: hold timed, setup still cut
     - -104.0 / -12.7
     - -58.8 / -12.4
     - the new layout left ``u_port2``'s link inputs 12.4 ps short of hold
       at FF, on nets that run straight from the top's ports into the
       partition and that the repair cannot pad

Both show how far the top's result moves with any change to its repairs:
the link hold windows are centered at global route, and the routed wires
then shift them by up to 15 ps. The flow stays at ``route-margin``. Letting
the alignment leave more of each window on the input side, which only the
partition's clock delay can move while the repair can pad the outputs, is the
next step for both misses.

Alignment with the inputs ahead (``route-lead``, commit 16305dd). The
alignment now stops once a partition's link input hold slack leads its
output hold slack by 20 ps at FF, since the repairs can pad the outputs and
not the inputs. At global route the inputs ended at +21 to +36 ps and the
outputs at -6 to +12 ps; the routed repair then took the top from -96.8 to
-46.4 ps of setup (TNS -15.9 ns) and from -6.0 to +6.5 ps of hold, with no
router violation, 12.2% SLVT and 157,116 cells. The partition is the same
as in ``route-margin``. This is the flow's best routed result so far.

Fenced stations, whole link windows and faster gates
----------------------------------------------------

The top of commit 71c8385 ended at setup -71.4 ps (TNS -24.4 ns, 1,239
failing endpoints) and hold -4.4 ps. Its failing endpoints fell into four
groups of about -60 to -70 ps each: staging to uplink (437), ``up_req_flit``
to the lanes (337), router to stations (276) and partitions to stations
(about 150). A path of the last group showed the cause of two of them. The
register ``g_station[7].u_station.response_flit[19]`` stood at x = 429 um,
270 um west of its fence above ``u_port7``, behind six repeaters. The scan
swap makes each flop anew, and the new instance did not join the old one's
group, so each station fence kept 2 of its 669 cells. The fences stayed
exclusive, so nothing else could use them either.

Five changes were made one on top of the other, each run from the
floorplan or the clock tree to the routed repair with ``make route`` on a
copy of the build, and each is a commit of its own. Figures are the flow's
own final report on extracted wires (setup at SS, hold at its worse corner).

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Run (commit)
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Failing endpoints
     - Hold WNS (ps)
     - Worst setup group
   * - base (71c8385)
     - -71.4
     - -24.4
     - 1,239
     - -4.4
     - partitions to stations
   * - ``top-skew106``: tree skew limit 106 ps (881d2d2)
     - -63.8
     - -5.92
     - 428
     - +5.2
     - clock gate enable, partitions to stations
   * - ``top-fenced``: flops kept in the fences (0ac3b8c)
     - -55.7
     - -26.5
     - 1,615
     - -14.5
     - link inputs into the partitions
   * - ``top-window``: whole link window centered (186c117)
     - -28.5
     - -0.062
     - 38
     - +3.4
     - ``up_req_valid`` to a lane clock gate
   * - ``top-slvt-gates``: SLVT clock gates (d4e1d0e)
     - -0.7
     - -0.003
     - 9
     - -8.1
     - ``up_req_flit`` to the lanes
   * - ``top-stacks``: eight-row power via stacks (99ec34a)
     - -12.5
     - -0.224
     - 73
     - +0.7
     - router to stations, ``up_req_flit`` to the lanes

With a 25 ps limit the tree builder reported that it held back 92 ps for
later growth and that about 106 ps would leave room. At 106 ps it spent no
skew on purpose, since hold at a clock gate or a port cannot be mended, but
the routed top had a quarter of the negative slack. The same run at four
and at eight threads gave the same figures. An earlier run with a 100 ps
limit on an older flow (``top-skew`` in the run table) had ended 14.7 ps worse
than its reference (``grid-ir``) and was not adopted then.

With the stations fenced, the partition-to-station and router-to-station
paths closed, and the misses moved onto the link inputs: ``u_port7``'s clock
got no delay buffer, and its link inputs were 55.7 ps short of setup at SS
while their hold at FF was +38 ps. The alignment had weighed only link
hold. It now delays a partition's clock while the worse of input setup and
output hold trails the worse of input hold (less the 20 ps lead) and output
setup by more than two steps, which is the old rule wherever setup is
ample. After the tree each partition then had its link inputs at -1 to
+10 ps of setup and +29 to +43 ps of hold, by the placement estimate.

The worst path left was a lane gate enabled straight from ``up_req_valid``,
which the RVT gate's 68 ps of setup at SS made 28.5 ps short. The 189 gates
of the top are now swapped to SLVT before the clock tree, which left 9
failing setup endpoints. Hold then missed by 8.1 ps at SS on three link
inputs of ``u_port3`` and ``u_port4``, whose window moved by about 40 ps at
SS between global route (+29 ps) and the routed repair (-8 ps).

The last change was for the DRC deck, not timing. The top's whole sign-off
run on the layouts of commit 71c8385 found 689 breaks of the 0.64 um limit on
M6 width in a fifth of its windows, all at the M6 landings of the M5-to-M8
power stacks, which were as tall as the 1.6 um M8 straps. With at most eight
rows of cuts they are 0.58 to 0.60 um tall. Any change ahead of placement
moves every later result, and this one cost 11.8 ps of setup against
``top-slvt-gates`` while it closed hold.

The flow stays at ``top-stacks``. Its 73 failing endpoints are the
``up_req_flit`` inputs into the lanes (62, worst -9.2 ps), staging to
uplink (4) and router to stations (3, worst -12.5 ps). The link input hold
window, which only the partition's clock delay moves, still shifts by tens
of picoseconds between global and detailed routing, and nothing checks it
again after routing.
