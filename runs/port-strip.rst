Port buffers in a strip under the partitions
============================================

The top's link ports had no buffer of their own. Sign-off's electrical check
on the layouts of commit 99ec34a (whole run of commit 5c078d2) failed on
every one of them:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 5184 ports meet logic with no buffer or pad
             between: dn_ready[0], dn_ready[1], dn_ready[2], dn_ready[3],
             dn_ready[4] and 5179 more

Cause
-----

Each of the 5,184 ``dn_`` nets ran from its die pin straight up to the
partition pin 2.16 um above it. The floorplan marked those nets
``dont_touch``, because the partition buffers each link port next to its own
pin, and there were no rows between the die edge and the partitions for
buffers of the top. The partition's link budgets already counted a top port
buffer (a BUFx2 with 4 fF and 2 um of wire, 38 ps at SS).

Fix
---

The partition's shrink from 793 to 782 rows freed 11 rows. The partitions
now stand at 5.13 um, so that their north edge and the band stay where they
were (band 93.7 um against the 90 um minimum), and the strip below them keeps
10 rows (0.27 to 2.97 um). The row on the die edge is left out: its M2 rail
lay half outside the die and gave the one router violation of an earlier
build of this floorplan (``Lef58EolKeepOut`` on VSS M2 at 318.855 um, beside
the PLL blockage). Each link pin gets a ``BUFx2_ASAP7_75t_L`` on the free site
nearest its pin, in the 10 rows taken in turn along the pins. The buffers and
both of their nets are fixed and left untouched, and the strip is a fence
that no other cell may enter. The floorplan check follows each south pin
through its buffer to the partition pin and fails a pin without its buffer,
or a buffer outside the strip or over 1 um from its pin (negative case
``tests/cases/floorplan/stray_buffer.tcl``).

The strip needs its own supply. The M5 pattern is kept out of the strip under
the 16 pin groups, so that the link wires keep their M5 tracks. The pattern
then left 15 drops per net in the strip, and 7 of the 17 windows between pin
groups with one net alone, whose rails would have run up to 75.6 um between
drops. The
grid stage copies a strip-only drop of the missing net, with its vias, into
each of those 7 windows, which cuts the longest run to 43.2 um. A VDD strap on
M8 at 0.4 to 2.0 um pairs with the pattern's VSS strap at 3.2 to 4.8 um, and
both meet every M9 strap of their net. pdngen dropped the VDD strap without a
message while it came after the M8 pattern, so it is laid first. The M9 mesh
is unchanged: the bump sites and the feed points that
``scripts/power_sources.py`` writes from them are the same as on commit
99ec34a.

Results
-------

The floorplan check, run on the placed top, passes all 62 items, and fails
``stray_buffer.tcl`` on the port buffer item alone. The routed top has 0
router violations. Its link nets are short: up to
2.97 um from the die pin to the buffer (1.65 um on average) and up to 4.95 um
from the buffer to the partition pin (3.58 um on average). The port buffer
on the worst output path takes 37.9 ps at SS with the 4 fF port load, against
the 38 ps of the budget.

.. list-table::
   :header-rows: 1

   * - Top
     - Link ports without a buffer
     - IR drop VDD / VSS (strip)
     - Setup / hold, flow (ps)
     - Router violations
   * - no strip (99ec34a)
     - 5,184
     - 2.06% / 1.70%
     - -12.5 / +0.7
     - 0
   * - strip, 16 rows (intermediate build)
     - not run
     - 1.99% / 1.71% (0.48% / 0.53%)
     - not kept
     - 0
   * - strip, 10 rows (7b34cca)
     - 0
     - 2.19% / 1.83% (0.68% / 0.68%)
     - -11.1 / -16.6
     - 0

The drop was measured by ``signoff run signoff/erinome_mxs.toml --only ir``,
first on an intermediate build whose strip had 16 rows (0.27 to 4.59 um), and
then on the layout of commit 7b34cca:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1852 s
   drop/VDD 2.1873 % (at most 2.3), 15.3 mV at output26197 (401.517, 307.53)
   drop/VSS 1.8271 % (at most 2.3), 12.8 mV at output26083 (406.107, 307.8)

The worst points of both nets stay at the north edge of the band, on the
uplink output buffers, as on commit 99ec34a. The strip's worst points are
``port_buffer1791`` (VDD, 4.7 mV) and ``port_buffer3106`` (VSS, 4.8 mV), more
than on the intermediate build because 10 rows carry the buffers that 16 rows
carried there. The VDD drop at the north edge rose from 2.06% to 2.19%, with
no change to the band's grid, so it follows the band's placement, and it
leaves 0.11% to the 2.3% limit. The intermediate build also cleared the rows
above the PLL keep-out by mistake, which commit 7b34cca restored.

On the layout of commit 7b34cca, ``signoff run signoff/erinome_mxs.toml
--only electrical,placement,routing`` gave:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 3337 s
           fail pending/*: nothing fails under the pending row
             erinome_mxs:electrical: remove the row
   PASS  routing      6 of 6 items passed, 4088 s
   ERROR placement    3 of 4 items passed, 1213 s
           error legal: check_placement gave no verdict

The port buffer item passes ("0 ports meet logic with no buffer or pad
between"), and slew and capacitance pass in both modes at every corner (worst
slew 0.231 ns against 0.32 ns at SS). The row for the link ports is taken
out of ``signoff/pending``, which was the only item that failed. The routing
check finds no open, short or rule violation on the 154,938 signal nets, with
the copied drops in place.

The placement check's ``legal`` item got no verdict, because OpenROAD's
``check_placement`` stops with a vector range error
(``__n (which is 876) >= this->size() (which is 868)``). It does so on any
top whose rows leave a vertical gap, and the strip leaves one from 2.97 um to
77.76 um, where the rows above the PLL keep-out begin: beside the keep-out
and the partitions there is no room for a row. The same placed DEF, read
into OpenROAD with empty rows added across that gap, passes
``check_placement``, and the flow's own ``check_placement`` passes after
placement, the clock tree, global routing, detailed routing and the ECO. The
item stands in ``signoff/pending`` as a tool item.

Open and unchecked
------------------

Flow timing on this branch is worse than on commit 99ec34a, on the link
ports. The port buffers add about 38 ps to each link output at SS and about
11 ps to each link input at FF, and the iterative alignment of the
partitions' clocks then ends with u_port0's inputs at -16.6 ps of hold
(``dn_rsp_flit[140]``, TNS -2.95 ns) and its outputs at -11.1 ps of setup
(``dn_rsp_credit[0]``). The clock plan and the budgets are being reworked apart from
this change, so the link windows were not tuned here.

The alignment step looks up each partition's link ports through the die
pin's net, which now ends at the port buffer. For these builds it was
changed in the working tree to look through the buffer, and that change is
not part of this branch, so the clock tree stage of this branch stops
(STA-0511) until the alignment follows the buffers or is replaced.

Not run on this layout: drc, lvs, the timing audit and every other sign-off
check, flat timing, the budget table and the scan-shift simulation.
