Runs
====

One row for each run that decided something. Times are at the slow corner, in ps, from the
flow's own report of the stage reached (placement: estimated wires; global route: routed wire
estimates). Hold is at the fast corner. Overflow is global-route overflow in tracks.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area (um2, cells and taps)
   * - otr_top
     - first placement, RTL before the headroom and m_axi_rready changes
     - placed, global route estimate
     - -118.5 (-136.1 routed)
     - -676
     - 0.0
     - 64 (M6 11, M7 53)
     - not routed
     - 12,957
   * - otr_top
     - current RTL, old scan stitch, no sync pairing (``SCAN_SYNC_FIRST=``)
     - placed
     - -155.0
     - -4,461
     - -0.7
     - not run
     - not routed
     - 13,105
   * - otr_top
     - scan chains ordered from pin to pin, sync pairs, north-end region, bank scan junctions, setup repair after placement
     - placed, global route estimate
     - -82.0 (-43.8 routed)
     - -1,330 (-398 routed)
     - 1.3
     - 50 (M3 23, M5 9, M6 4, M7 13, M4 1)
     - not routed
     - 13,269
