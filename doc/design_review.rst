Erinome-MXS design review
=========================

The plan of Erinome-MXS was read against the customer's requirements before
design work started, and each fault was kept only with a concrete failing
case. Findings R1 to R14 come from the first reading. Findings C1 to C6 come
from a second reading of the plan, and each of them also held for the plan as
first written. Findings P1 to P3 come from a reading of the closure plan, the
plan of work from the first routed levels to sign-off, against the
requirements before that work began. Every fix below is part of the
Erinome-MXS specification and interface documents. No requirement was eased.

Tests are testbench runs named by their plusargs. A run named in the last
column passes on the RTL of commit 49d2c87 and later. A row that names a
layout or sign-off run says whether that run has been made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A class-0 flit read from the egress queue and a later flit of the
       same class that bypasses the queue reach the output register in the
       same cycle, so one is lost or the two swap.
     - serious
     - The bypass is removed. Each request goes through the queue in 8
       cycles, within the bound of 10.
     - ``+test=ordering``, ``+test=stall``
   * - R2
     - A timed-out tag is allocated again and, after four uses, is back at
       its old generation, so its late response completes the new request.
     - serious
     - A timed-out tag is quarantined until its missing flits arrive or the
       link restarts. The generation stays as a second guard, and
       quarantines are counted.
     - ``make model``, ``+test=timeout``
   * - R3
     - After a reset of the switch alone the fabric adds new credits to old
       ones and overruns the lane buffer, and a response to a request from
       before the reset completes a new tag.
     - serious
     - The readies are low in reset. Peers drop their credits and
       outstanding transfers while a ready is low (extended by C1).
     - ``+test=reset``
   * - R4
     - A port whose link stops returning credits blocks both lanes, and with
       them the configuration write that would disable it. A credit limit of
       0 does the same.
     - serious
     - The router refuses a head request for a disabled port, or after the
       admission timeout. A credit limit of 0 is refused.
     - ``+test=stall``, ``+test=config``
   * - R5
     - With the merge credit taken at the oldest-ready select the credit
       loop is 9 cycles, and 6 staging slots give 0.67 flit per cycle.
     - serious
     - The credit is spent as a flit leaves the skid buffer, which makes a
       6-cycle loop, and the staging buffer holds 8 flits.
     - ``+test=fullrate`` (one port at 1.000 flit per cycle),
       ``+test=workload`` (2.000 on the uplink)
   * - R6
     - A 72 x 160 um outline is at 64.2% after synthesis, and scan, clock
       tree, repair and hold buffers raise it to 67 to 76% when placed.
     - serious
     - The outline is sized from the expected area after layout, 76 x 174 um
       in a 740 x 296 um die (estimates), and corrected from the trial
       placement and the first routed run to 76 x 214 um in a 740 x 310 um
       die.
     - floorplan check of the routed partition in CI: 62.4% on 76 x 214 um
   * - R7
     - A partition draws over 3 W/mm2, and the top's 1.8% share of the IR
       drop is exceeded at a 50 um bump pitch.
     - moderate
     - The 3% is shared as 0.7% in the partition and 2.3% at the top, with
       bumps at most 40 um apart per rail.
     - sign-off ir: the partition drops 0.51% on VDD and 0.57% on VSS, the
       top 1.90% on VDD and 1.46% on VSS, after the fixes of the run record
       "Static drop at both levels"
   * - R8
     - Unregistered ``cfg_`` and ``status_`` wires take about 245 ps to
       ``u_port0`` and ``u_port7`` and 15 ps to ``u_port3``, so one abstract
       cannot hold in all placements.
     - moderate
     - These signals are registered in each port station.
     - budget table from flat timing on the routed levels: the ``cfg_`` and
       ``status_`` setup margins still differ by up to 232 ps between
       placements, and 26,988 of 42,528 entries are negative, mostly from
       the top's clock latency and the station clock gates (open, run record
       "First routed runs of both levels")
   * - R9
     - The band height was set from the west cut of three ports, while the
       east cut carries four (about 2,600 wires).
     - moderate
     - The band height is set from the east cut and checked by a trial
       global route.
     - trial global route of the top in CI: no overflow in a 93 um band
       (run record "Trial placement of both levels"); the routed top in CI
       has no router violation in its 94 um band
   * - R10
     - A double-bit error in a header word sends a request with a corrupt
       path and tag, whose response can complete another request.
     - moderate
     - A header-word error drops the request in the egress queue and
       rebuilds the header with poison in the reorder buffer. A data-word
       error sets poison (amended by C5).
     - ``+test=errors``
   * - R11
     - A write holds a tag for a one-flit answer, so a write stream holds
       full rate only while the round trip stays under 64 cycles.
     - moderate
     - Full rate is stated for reads, and the write figure is printed
       (amended by C6).
     - ``+test=fullrate`` (0.501 flit per cycle for writes)
   * - R12
     - The top's 35,000 cells cannot hold about 20,000 staging flops and
       7,000 more in the lane, route, station and output registers.
     - moderate
     - The top is planned near 45,000 cells and corrected from its first
       synthesis.
     - first synthesis: 70,971 top cells (run record "First synthesis and the choice of TAGS")
   * - R13
     - With strict priority, a stream of requests to a disabled port on both
       lanes fills both uplink lanes with refusals and starves the ports.
     - minor
     - The switch's own responses take a weight in the arbiter
       (``top_weight``).
     - ``+test=refused``
   * - R14
     - A partition on a longer reset branch receives the first admitted flit
       while it is still in reset.
     - minor
     - Each partition raises ``up_ready`` after its reset, and the router
       admits nothing for it before.
     - ``+test=reset``
   * - C1
     - After a reset of the switch alone no peer grants credits again,
       because initial credits were granted only after the peer's own reset.
     - serious
     - Each receiver grants its initial credits at every rise of the ready
       that faces the sender and withholds them while it is low, from the
       merge to the partitions as well.
     - ``+test=reset``, ``make model``
   * - C2
     - A four-flit skid buffer loses the second flit of a read selected with
       room for one flit, or limits a port to two thirds of full rate when
       the whole response is reserved.
     - serious
     - The skid buffer holds six flits, and all flits of a response are
       reserved at selection.
     - ``+test=fullrate``, ``+test=stall``, ``+test=restart``,
       ``make model``
   * - C3
     - Disabling and enabling a port frees its quarantined tags while the
       link can still return their old responses, which then match.
     - serious
     - A link restart holds ``dn_ready`` low for 16 cycles, so the link
       drops the old requests, before the quarantined tags are freed.
     - ``make model``, ``+test=timeout``, ``+test=restart``,
       ``+test=refused``
   * - C4
     - A link answers a read with a one-flit error response, and the tag,
       waiting for two flits, never completes.
     - serious
     - An error response is one flit with last set and completes any tag,
       a quarantined one included.
     - ``make model``, ``+test=timeout``, ``+test=window``
   * - C5
     - Dropping a request with an uncorrectable header word leaks the link
       credit and tag taken for it, and after enough such errors the port
       stops sending.
     - serious
     - The link credit is restored and the tag freed at once, with no
       response from the switch.
     - ``make model``, ``+test=errors``
   * - C6
     - 64 tags hold full rate only up to a link round trip of about 119
       cycles, not 128, because the port spends part of each tag's round
       trip itself.
     - moderate
     - The 128 cycles are the tag's round trip from allocation to release,
       and the link gets the remainder, 121 cycles as measured.
     - ``+test=fullrate`` at a 121-cycle round trip (1.000 flit per cycle)
   * - P1
     - The partition's die-area goal of at most 16,050 um2 was first
       judged on the requested outline and with utilization taken on the
       die. At 1,407 sites (75.978 um) a requested height from 211.14 to
       211.25 um reads under the goal, but the die is snapped to whole rows
       of 0.27 um, 782 or 783 rows (16,042 or 16,062 um2). Counted on the
       die, the routed cells, taps and macros (about 10,130 um2 on commit
       99ec34a) read 63.1% where the core holds them at 63.8%.
     - moderate
     - The goal is judged on the die after snapping, with utilization
       counted on the core and an explicit allowance for hold buffers:
       782 rows, 75.978 x 211.14 um, 16,042 um2.
     - floorplan check of the placed partition (die area item) in CI, and
       its negative case ``grown_outline.tcl``, one row over the goal;
       sign-off's goals check
   * - P2
     - The port-buffer strip between the die edge and the partitions has no
       supply of its own. Only one net's M8 strap crosses the strip's
       height, the partitions own M1 to M6 above it, and the channels
       beside ``u_port3`` to ``u_port5`` hold only VDD drops, so the VSS
       rails of the strip under those slices would run about 250 um
       between feeds.
     - serious
     - Both nets are fed along the strip, for example by M5 drops in every
       channel, at the die ends and in the gap between a partition's pin
       groups, joined by an M6 pair along the strip.
     - sign-off ir check of the top on the layout with the strip (run
       record "Port buffer strip"), and after routing on the layouts of
       commit 50e2b34: 2.01% on VDD and 1.71% on VSS against 2.3%
   * - P3
     - The register files have no layout in the kit, so the assembled GDS
       carries each 0.408 x 0.096 um M4 landing of the partition's
       M4-to-M5 grid vias on its own. The top's DRC finds 2,831 M4.W.3 and
       110 M4.S.2 markers there (run of ``make signoff`` on commit
       ec432c3), which were listed as a fault of the tool although the
       shapes are real and go to chip integration.
     - serious
     - The landings are drawn legal on their own: 0.072 um tall (or longer
       than 0.48 um), which M4.W.3 allows and which still lies inside the
       macro's 0.096 um supply bar, and the M4.S.2 spacing is fixed at the
       cause that the markers' places show. The tool item is removed.
     - sign-off drc check of the top on the assembled GDS, and
       ``make macro-landings`` (every landing on a supply pin); the top's
       drc passed on the layouts of commit 50e2b34
