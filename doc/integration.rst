Erinome-MXS integration notes
=============================

Erinome-MXS is integrated four times in the memory host chip, once per
quadrant, with its upstream lanes facing the fabric and its eight downstream
ports facing the link layers in the PHY row below. This document tells you
what the block expects from its surroundings. The ports, credits and
registers are specified in the Erinome-MXS interface document, and the
floorplan and budgets in the Erinome-MXS specification.

Outline and pins
----------------

The block is 740 x 310 um. Its eight partitions stand in one row along
the south edge, ``u_port0`` in the west, and the top's own logic fills a band
of about 94 um along the north edge.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Edge
     - Placement
   * - ``up_*``, ``clk``
     - north
     - centered over the merge, on M5
   * - ``dn_*`` of port p
     - south
     - directly below partition p, on M5, in bit order, 648 pins a port
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - west
     - by the band
   * - ``scan_out``
     - east
     - by the band

The link-layer pins of each port lie directly below the partition that
serves it, so a link layer that abuts the south edge reaches every pin of its
port within its own 76 um slice. The quadrant PLL keep-out, a twelfth of the
width and a quarter of the height, sits at the south edge between the third
and fourth slices from the west and carries no pin, cell or wire of the
block on any layer.

Timing budgets
--------------

All port budgets count from the mean clock arrival at the block's port
registers, and every port is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay, func mode
     - Outside delay, shift mode
     - Load
   * - ``up_*``
     - 300 ps
     - 3 ns
     - 8 fF
   * - every other port
     - 235 ps
     - 3 ns
     - 4 fF

The outside is taken to drive each input with a BUFx2 cell. Setup is timed
with 20 ps of uncertainty and 5% OCV at the slow corner, and hold with 8 ps at
the slow and fast corners.

Resets and the peers
--------------------

``rst_n`` is asynchronous and active low and may be asserted with the clock
running. Hold it low for at least 4 cycles. The block lowers ``up_ready`` and
``dn_ready`` while it is in reset, and the fabric and each link layer must
drop their credits and their transfers toward the block while the ready that
faces them is low, then grant their initial credits again at its rise. A
link layer must act on a fall of its ``dn_ready`` within 8 cycles. The block
has no ready input: a fabric that is reset on its own must reset the block
with it, and a link layer that is reset on its own is brought back by a link
restart of its port.

Scan
----

The block has 40 scan chains, each inside one level: chains 4p to 4p+3 run
through partition p, and chains 32 to 39 through the top's own flops. Shift
runs at 100 MHz with ``scan_en`` held high. Each scan flop has only an
inverting output, so a chain inverts the pattern once per flop.

Power
-----

The top carries power on M8 and M9 and is fed at bump sites at most 40 um
apart per rail. The sites are in ``bump_sites.txt`` beside the top's grid
stage, each with the extent of its 16 um pad along its M9 strap, and each
rail's rows are counted down from the north edge. The static drop budget of 3% per rail is shared as 0.7%
inside each partition and 2.3% on the top's grid. For analysis each 128x64
macro draws 1.8 mW and each 64x64 macro 1.3 mW.

Hand-off views
--------------

``make handoff`` builds every level to GDS and writes the views to
``build/handoff``, with a ``SHA256SUMS`` list of the files.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``erinome_mxs.gds``
     - the top merged with the eight partition copies and the cell layouts
       (the register-file macros have no layout and stay empty)
   * - ``erinome_mxs.v``, ``erinome_mxs.spef``
     - the top's routed netlist and its extracted parasitics
   * - ``mxs_port.v``, ``mxs_port.spef``
     - the partition's routed netlist and parasitics, to be read once for
       each copy (``read_spef -path u_portN``) for flat timing
   * - ``mxs_port.lef``, ``mxs_port_slow.lib``, ``mxs_port_typical.lib``,
       ``mxs_port_fast.lib``
     - the partition abstract and its timing views, each corner written in a
       session of its own from constraints without port drivers
   * - ``constraints/``
     - the constraints of both levels in ``func`` and ``shift`` mode, with the
       partition's port budgets
   * - ``budget_table.csv``, ``budget_table.rst``
     - flat slack against budget at every partition port in all eight
       placements, per mode and corner
   * - ``erinome_mxs_pins.csv``, ``mxs_port_pins.csv``
     - the pin order of each level, edge by edge, west to east and south to
       north, with layer and position
