Trial placement of both levels
==============================

Both levels were taken through the floorplan, power grid, scan swap, global
placement, scan stitching and placement with repair at the slow corner, with
5% OCV and 20 ps of uncertainty, on commit 144872c (``make place``). The
clocks are still ideal at this stage.

Partition outline
-----------------

On the planned 76 x 174 um outline the partition placed at 65.7%, and 68.1%
once the clock tree and about five hold buffers per timed macro input are
counted in (review finding R6). The synthesized cells grew 23% by the end of
placement: about 12% from the scan flops and the rest from port buffers and
repair. The outline was raised to 76 x 200.6 um, which places at 61.8% and
comes to 64.1% with that allowance. The die stays 740 x 296 um, so the band
above the partitions is 93 um instead of about 115 um.

Link ports of the top
---------------------

In the first trial of the top, port buffering put all 5,184 link-port
buffers in the band at the north. Every link net then ran from the south
edge up to the band and back down to its partition, 53% of the die was
congested and setup missed by 347 ps. The nets from a die pin straight to
the partition pin 2 um above it are now left without a buffer, because the
partition registers them next to its own pin.

Supplies
--------

The floorplan check found 16,474 supply pins of the partition on no supply
net: the scan flops swapped in after the power grid and the repair buffers
had never been connected. Each checkpoint now ties new cells to the supply
nets before it is written, and the check passes (86,608 pins).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - mxs_port
     - erinome_mxs
   * - setup WNS at SS (ps)
     - +31.0
     - +31.1
   * - setup TNS (ps)
     - 0
     - 0
   * - worst hold at FF (ps), not yet repaired
     - -3.4
     - +0.6
   * - utilization
     - 61.8% placed, 64.1% with tree and hold room
     - 64%
   * - SLVT share of cells
     - 16.4%
     - 6.0%
   * - placement run time
     - 77 s
     - 281 s

The trial global route of the top (review finding R9) left no overflow. The
tightest gcell, just above the keep-out gap, reached 102% of its tracks. The
east cut of the band carries 2,875 nets: M4 takes 1,340 of them on 1,455
usable tracks (92%), M6 849 on 1,091 (78%) and M2 1,049 on 1,940 (54%).

Open after this run
-------------------

- The port stations of the end slices are placed toward the band's center,
  not above their slices as the partition budgets assume. Placement timing
  meets, because the top is timed against the partition's view, but flat
  timing across both levels has not been run and will show the cost.
- Hold is repaired only after the clock tree, which was not part of this run.
- IR drop was not analysed.
