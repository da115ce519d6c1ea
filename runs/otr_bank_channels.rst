Bank: congestion at the data channel and the register files' clock
=================================================================

With the macros off the M5 tracks the bank routed without violations, but global
routing still left 33 tracks of overflow on 31 gcell edges (all with free tracks
left, so the detailed router closed them). Nearly all of it sat at the mouth of
the pin channel between the two data files nearest the pin edge::

    [INFO GRT-9011] Tightest area (77.5, 53.6) (79.8, 55.9) um: 107% of what detailed routing can fill
    V 21 23 2 76.9500 54.1500     (capacity, usage, overflow, gcell)
    V 21 23 2 78.0900 54.1500

The nets in those gcells were the read data of ``data_lane[2]`` and
``data_lane[3]`` (``rdata_out``), on their way from the channel to the AO32 muxes
in front of the response registers. A 4.32 um channel carries about 290 pin nets
of a data pair; the tail and tag pairs have far fewer live pins.

Fix
---

- The pin channels are now set per pair (``BANK_PAIR_CHANNELS``): 4.32 um for the
  tag and tail pairs, 6.48 um for the two data pairs. The bank grows from
  92.0 to 96.3 um in width and, at the same 62% utilization, shrinks from 88.6
  to 84.5 um in height.
- The register files had been hung on the leaf net nearest them, which lay 34 to
  61 um away, and were clocked up to 50 ps after the flops (129 ps at TT against
  80 ps). Their inputs then needed most of the 1,366 hold buffers, which the
  legalizer put into the channels. Each file's buffer is now fed from the leaf
  net or the net above it, whichever brings the file nearest 10 ps ahead of the
  mean register arrival (``BANK_MACRO_CLOCK_LEAD``).

Results at global route (``5_1_grt``), each from a full run:

.. list-table::
   :header-rows: 1

   * - data channels
     - macro clock
     - hold buffers at the tree
     - overflow (tracks)
     - router violations
     - setup at global route
   * - 4.32 um
     - nearest leaf net
     - 1366
     - 33
     - 0
     - +10.9 ps
   * - 5.40 um
     - nearest leaf net
     - not kept
     - 8
     - not routed
     - +12.0 ps
   * - 6.48 um
     - nearest leaf net
     - not kept
     - 2
     - not routed
     - +13.9 ps
   * - 6.48 um
     - aimed 10 ps early
     - 899
     - 3
     - 3
     - +15.0 ps
   * - 5.40 um
     - aimed 10 ps early
     - 1634
     - 4
     - 3
     - +10.2 ps
   * - 6.48 um, east margin 4.32 um
     - aimed 10 ps early
     - 834
     - 10
     - not routed
     - +22.7 ps

The wider east margin made things worse and was dropped. The three router
violations of the two routed runs were one net each, at a pin of an upright data
file, hemmed in by the file's supply bar; they moved with the placement and did
not return in the final run.

What remains
------------

The final layout also has the wider M6 supply straps of ``otr_bank_ir.rst``. They
take a third of M6, and the overflow rose again to 14 tracks on 14 edges, all on
M6 where the east pins' nets cross the upright data file to reach its channel::

    H 6 7 1 83.7900 57.5700
    H 6 7 1 84.3600 57.5700
    M6 93072 32449 34.86% 1 / 0 / 14

Every such edge still has free tracks, and the detailed router finished with
no violation. The overflow is traded against the static drop: if the top feeds
the bank more often, the straps can narrow again.
