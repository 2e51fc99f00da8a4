Routed slack by mode and corner
===============================

The route check in CI read one setup and one hold figure for each level,
the worst of SS and FF in the functional mode, and accepted a negative
figure of any size under any row of the level's slack check. The top's row
``erinome_mxs:slack`` named no item, so it covered setup and hold in both
modes at every corner. A hold miss at the top would have passed the route
check and left sign-off OPEN instead of FAIL, and a miss in the shift mode
never reached CI at all. The partition's row ``mxs_port:ir`` covered both
rails, though only VSS misses its limit.

Fix
---

The two rows are keyed to the items that they describe,
``erinome_mxs:slack:setup/func/SS`` and ``mxs_port:ir:drop/VSS``, and
sign-off's lock check passes on both levels with the new keys. The final
stage writes setup and hold WNS and TNS for the functional and shift modes
at SS and FF. It times the shift mode from that mode's own constraints on
the same extracted wires, after every functional report. The route check
fails on a missing figure. It accepts a negative figure only under a row
keyed to its check, mode and corner, and only within the worst WNS and TNS
that the row gives. The top's row gave the flow's WNS (-8.1 ps) but only
sign-off's TNS (-35.6 ps), while the flow's TNS is -38.459 ps, so the row
now gives -38.5 ps for the flow as well.

Results
-------

The final stage was run alone on the routed databases of commit 35962c3,
whose layout scripts differ from those of commit 50e2b34 in comments only.
Its layouts and netlists are the same files as before the change. The
functional figures are those that the old results file gave as the worst of
both corners (top: setup -8.082 ps, TNS -38.459 ps, hold +5.053 ps).

.. code-block:: text

   == func setup at SS: WNS -8.082 ps, TNS -38.459 ps
   == shift hold at FF: WNS 5.281 ps, TNS 0.000 ps
   route check: erinome_mxs: setup/func/SS WNS -8.082 ps, TNS -38.459 ps is open under erinome_mxs:slack:setup/func/SS
   route check: PASS

.. list-table:: WNS in ps, each with a TNS of 0 except the top's func setup at SS
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - erinome_mxs
     - func
     - -8.082 (TNS -38.459)
     - +130.615
     - +16.810
     - +5.053
   * - erinome_mxs
     - shift
     - +338.634
     - +421.933
     - +16.810
     - +5.281
   * - mxs_port
     - func
     - +2.882
     - +182.594
     - +28.897
     - +11.902
   * - mxs_port
     - shift
     - +5607.089
     - +5776.309
     - +28.897
     - +11.902

The cases in ``tests/cases/route`` give the top these figures. The former
check was run on the same figures reduced to its format (the worst of both
functional corners), which cannot carry the shift mode.

.. list-table::
   :header-rows: 1

   * - Figures
     - Open items
     - Former check
     - Route check
   * - setup -8.1 ps at func SS, hold -60.0 ps (TNS -9,000 ps) at func FF
     - bare ``erinome_mxs:slack`` row
     - PASS
     - FAIL on both items
   * - the same
     - ``setup/func/SS`` row
     - PASS
     - FAIL on hold/func/FF
   * - hold -12.4 ps at shift FF
     - ``setup/func/SS`` row
     - PASS
     - FAIL on hold/shift/FF
   * - setup -15.2 ps at func SS
     - ``setup/func/SS`` row
     - PASS
     - FAIL, worse than the row's -8.1 ps
   * - setup -8.082 ps at func SS
     - ``setup/func/SS`` row without a figure
     - PASS
     - FAIL on the row
   * - hold -3.5 ps at func FF
     - no slack row
     - FAIL
     - FAIL on hold/func/FF
   * - setup -8.082 ps (TNS -38.459 ps) at func SS
     - ``setup/func/SS`` row
     - PASS
     - PASS

Unchecked
---------

The final stage loads SS and FF only, so the route check does not see
sign-off's TT items (such as hold/shift/TT). At the top the partitions are
timed through their functional Liberty views in both modes. Sign-off's
slack and ir checks were not run with the new keys. The item names rest on
its last whole runs of these layouts, which failed on ``setup/func/SS`` at
the top and on ``drop/VSS`` in the partition.
