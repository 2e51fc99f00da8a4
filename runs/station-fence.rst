Port stations fenced above their slices
=======================================

In the trial placement the port stations of the end slices were pulled
toward the merge at the band's center, because both their partition side and
their merge side pull on them and the merge side has more wires. The
partition's port budgets assume that every partition port faces a station
register directly above its slice, so a station 300 um away would break them
in flat timing even though the top alone meets, since the top reads the
partition only through its timing view.

Each station (669 cells) is now an exclusive region 24 um high, 1 um above
its slice and as wide as it. The run was made on a scratch copy of commit
a1095e7 with the fence added.

.. list-table::
   :header-rows: 1

   * - Figure (top, after placement with repair, SS)
     - Free stations
     - Fenced stations
   * - setup WNS (ps)
     - +31.1
     - +0.7
   * - setup TNS (ps)
     - 0
     - 0
   * - worst hold at FF (ps)
     - +0.6
     - +0.6
   * - placement run time
     - 161 s
     - 163 s

The 30 ps now spent are the wires from each end station to the merge and the
router, which the design review's budget of one whole cycle for that run
(R8) allows for. The top still meets at placement. Flat timing of both levels
with extracted parasitics has not yet been run.
