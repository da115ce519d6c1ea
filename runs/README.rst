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
   * - otr_top
     - response path regions: a region for each pair's taps at its latitude, arbiter at the north end, merge at the south end
     - placed
     - -34.5
     - -188
     - 4.1
     - not run
     - not routed
     - 13,269
   * - otr_bank
     - placement as handed over (``otr_bank_route.rst`` starts from it)
     - placed
     - +68.8
     - 0
     - -1.3 (ideal clock)
     - not run
     - not routed
     - 2,973
   * - otr_bank
     - first tree and route, macros on the raw row (``otr_bank_route.rst``)
     - detailed route
     - +30.8 (global route)
     - 0
     - met
     - 45
     - 1068
     - 3,150
   * - otr_bank
     - macros off the M5 tracks, first whole sign-off (``otr_bank_route.rst``, ``otr_bank_ir.rst``)
     - GDS, sign-off
     - +17.3 (sign-off +25.8)
     - 0
     - +11.9 (sign-off +12.2)
     - 33 (M3 13, M5 17, M6 9)
     - 0
     - 3,092
   * - otr_bank
     - wider data channels, register files clocked 10 ps early (``otr_bank_channels.rst``)
     - global route
     - +15.0
     - 0
     - met
     - 3
     - 3
     - not measured
   * - otr_bank
     - M6 straps 0.864 um, second whole sign-off (``otr_bank_ir.rst``)
     - GDS, sign-off
     - +21.6 (sign-off +31.0)
     - 0
     - +14.0 (sign-off)
     - 14 (M6)
     - 0, deck 28 (M6.W.2)
     - 3,060
   * - otr_bank
     - M6 straps 0.544 um, third whole sign-off (``otr_bank_signoff.rst``)
     - GDS, sign-off
     - +23.3 (sign-off +29.8)
     - 0
     - +14.2 (sign-off +11.0)
     - 18 (M3, M5 at the foot of the east data file)
     - 0
     - 3,034
   * - otr_top
     - clean rebuild on the routed bank's views (96.3 x 84.5 um)
     - placed
     - -93.0
     - -1,961
     - 3.4
     - not run
     - not routed
     - 13,442
   * - otr_top
     - bank hashed ahead of the upstream skid registers
     - placed
     - -94.4
     - -360
     - -1.7
     - not run
     - not routed
     - 13,426
   * - otr_top
     - regions removed before legalization, LVT BUFx6f bank scan junctions
     - placed
     - +13.0
     - 0
     - -0.4
     - not run
     - not routed
     - 13,430
   * - otr_top
     - first clock tree (BUFx12f/16f, M5 wire values), straps 1.6 um every 30 um (``otr_top_route.rst``)
     - clock tree
     - -19.7
     - -142
     - met (14,607 hold buffers)
     - not run
     - not routed
     - not measured
   * - otr_top
     - straps 0.8 um every 15 um, first global route (``otr_top_route.rst``)
     - global route
     - +20.5
     - 0
     - met (8,185 more)
     - 376, and 26,664 crosstalk buffers
     - not routed
     - not measured
   * - otr_top
     - crosstalk cures off, scan chains reordered by clock leaf (``otr_top_route.rst``)
     - GDS
     - +5.5 (global route), +16.1 (final report)
     - 0
     - met (7,799 and 3,599)
     - 318
     - 0
     - 14,776
   * - otr_top
     - quota table on an ungated leaf, scan junction names without backslashes (``otr_top_route.rst``)
     - GDS
     - +14.8 (global route), +24.6 (final report)
     - 0
     - met (7,798 and 3,211)
     - 306
     - 0
     - 14,700
   * - otr_top
     - whole sign-off, third run (``otr_top_signoff.rst``)
     - GDS, sign-off
     - +30.2 (flow), sign-off +44.5
     - 0
     - sign-off +7.7
     - not recorded
     - 0, deck 331 (M6.W.2, M7.W.2)
     - 14,362
   * - otr_top
     - drive-8 CPU wire drivers, four-cut grid vias, fourth sign-off run (``otr_top_signoff.rst``)
     - GDS, sign-off
     - +17.3 (flow), sign-off +19.6
     - 0
     - sign-off +9.4
     - not recorded
     - 0, deck 0
     - not recorded
   * - otr_bank
     - re-planned outline 89.4 x 91.3 um, per-interface port budgets (``otr_bank_outline.rst``), release run
     - GDS, sign-off
     - +26.5 (flow), sign-off +27.8
     - 0
     - sign-off +13.6
     - not recorded
     - 0, deck 0
     - 3,051
   * - otr_top
     - new outline 261.1 x 417.4 um, CPU repeaters, hold repair of missing ends, new grid (``otr_top_closure.rst``, commit 8f5c4e8)
     - GDS, sign-off
     - +31.7 (flow), sign-off +41.4
     - 0
     - sign-off +5.4 (3,259 hold buffers)
     - not recorded
     - 0, deck 0
     - 14,236
   * - otr_top
     - M5 pair at the core's east edge (``otr_top_ir.rst``, run 5)
     - GDS, drop check
     - +38.0 (flow)
     - 0
     - not run
     - not recorded
     - 0
     - not recorded
   * - otr_top
     - M5 pairs in the gaps beside the macros (``otr_top_ir.rst``, run 6, commit ef0cc7d), release run (``release.rst``)
     - GDS, sign-off
     - +29.2 (flow), sign-off +30.6
     - 0
     - sign-off +6.2 (3,507 hold buffers)
     - 190 (global route, none short of tracks)
     - 0, deck 0
     - 14,298
   * - otr_top
     - clock schedule of 25 ps at every data input, HB3 and HB4 port buffers, hold repair to 6 ps after the tree and after global routing (``otr_top_clock_schedule.rst``, run 5)
     - GDS
     - -3.2 (final report)
     - 0
     - met (1,869 hold buffers)
     - not recorded
     - 0
     - not recorded
   * - otr_top
     - hold repaired on the routed top alone, with extracted parasitics (``otr_top_clock_schedule.rst``, run 4)
     - GDS
     - +38.0 (routed repair)
     - 0
     - +9.2 (routed repair), 2,101 hold buffers
     - not recorded
     - 0
     - not recorded
   * - otr_top
     - schedule of 20 ps at the AXI and 10 ps at the CPU data inputs, HB4 port buffers, scan in tree order, routed setup round (``otr_top_clock_schedule.rst``, run 7, commit 804fc32)
     - GDS, sign-off
     - +26.0 (flow), sign-off +28.6
     - 0
     - sign-off +6.5 (949 hold buffers)
     - 172 (global route)
     - 0, deck 0; drop 2.25% (fail)
     - 14,209
   * - otr_top
     - clock buffers 3 um inside the core's north and south edges (``otr_top_clock_schedule.rst``, run 8, commit 00d5de6), release run (``release.rst``)
     - GDS, sign-off
     - +31.3 (flow), sign-off +28.7
     - 0
     - sign-off +4.5 (908 hold buffers)
     - not recorded
     - 0; drop 1.80%
     - 14,264
   * - otr_top
     - hold repaired to 8 ps after the tree (``otr_top_clock_schedule.rst``, run 9)
     - GDS, partial sign-off
     - +33.3 (flow), sign-off +33.1
     - 0
     - sign-off +6.8 (911 hold buffers)
     - not recorded
     - not run
     - not recorded
   * - otr_top
     - CPU bus at drive 4 after the tree (``otr_top_clock_schedule.rst``, run 10, commit 5625bd8), clean ``make signoff``
     - GDS, sign-off
     - +30.5 (flow), sign-off +30.7
     - 0
     - sign-off +5.6 (915 hold buffers); flat timing: 1 bank pin over its budget
     - not recorded
     - 0; drop 1.80%
     - 14,031
   * - otr_top
     - bank output budgets mended on the routed top (``otr_top_clock_schedule.rst``, run 11, commit 49ba134), release run (``release.rst``)
     - GDS, sign-off
     - +30.5 (flow), sign-off +30.7
     - 0
     - sign-off +5.6 (915 hold buffers); flat timing +7.6, 0 bank pins outside
     - not recorded
     - 0; drop 1.80%
     - 14,031
   * - otr_bank
     - release 1.3 RTL, hand-over with three pointer look-ups (``otr_release_1_3.rst``)
     - GDS
     - +17.0 (flow)
     - 0
     - -
     - not recorded
     - 0
     - 3,130 of cells before placement; die 92.5 x 94.5 um, over 8,300 um2
   * - otr_bank
     - hand-over from the candidate, final flag from the tag table, core 1.02 times as tall as wide
     - detailed route
     - not reached
     - -
     - -
     - 159 (M6 149)
     - 28; 8 shorts left for extraction
     - 2,829 of cells before placement; die 89.9 x 91.8 um
   * - otr_bank
     - the same, core 1.01 times as tall as wide (commit 685c1f3), clean ``make signoff``
     - GDS, sign-off
     - +21.1 (flow), sign-off +36.7
     - 0
     - sign-off +13.1
     - 200
     - 0
     - 3,102
   * - otr_top
     - release 1.3 banks and RTL, tree of BUFx12f and BUFx16f
     - GDS
     - +51.1 (flow)
     - 0
     - +11.5 (flow), 2,693 hold buffers; clock schedule missed (CPU north +0.2 ps at FF)
     - not recorded
     - 0
     - not recorded
   * - otr_top
     - tree of BUFx8 to BUFx16f (commit 94d6d6c), clean ``make signoff``
     - GDS, sign-off
     - +34.3 (flow), sign-off +43.6
     - 0
     - sign-off +7.0 (969 hold buffers); flat timing +3.1, 10 bank pins outside
     - not recorded
     - 0; drop not judged (feed points off the straps)
     - 13,915
   * - otr_top
     - two sizes with a 15 ps CPU bus lead (not kept)
     - GDS
     - +35.2 (flow)
     - 0
     - +7.4 (flow), 1,071 hold buffers
     - not recorded
     - 0
     - not recorded
   * - otr_top
     - HB2 on the banks' status outputs, without do-not-touch
     - GDS, flat timing
     - +34.6 (flow)
     - 0
     - flat +2.5, 2 bank pins outside (955 hold buffers)
     - not recorded
     - 0
     - not recorded
   * - otr_top
     - the same, routed repair to 9 ps (not kept)
     - GDS, flat timing
     - +34.6 (flow)
     - 0
     - flat +5.0 (496 hold buffers more)
     - not recorded
     - 0
     - not recorded
   * - otr_top
     - HB2 on the banks' status outputs, do-not-touch (commit ff49b05)
     - GDS, flat timing
     - +33.2 (flow)
     - 0
     - flat +2.7, 0 bank pins outside (952 hold buffers)
     - not recorded
     - 0
     - not recorded
   * - otr_bank
     - release 1.3, clean ``make signoff`` with the record (commit bcd8236), ``release.rst``
     - GDS, sign-off
     - +21.1 (flow), sign-off +36.7
     - 0
     - sign-off +13.1
     - 200
     - 0; drop 0.55%
     - 3,102
   * - otr_top
     - release 1.3, clean ``make signoff`` with the record (commit bcd8236), ``release.rst``
     - GDS, sign-off
     - +33.2 (flow), sign-off +39.5
     - 0
     - sign-off +7.0 (952 hold buffers); flat timing +2.7, 0 bank pins outside
     - not recorded
     - 0; drop 1.80%
     - 13,939
   * - otr_top
     - minimum input delay -4 ps during the repair after the tree (not kept, ``otr_top_flat_hold.rst``)
     - GDS, flat timing
     - +33.6 (flow)
     - 0
     - flat +3.2 (990 hold buffers)
     - not recorded
     - 0
     - not recorded
   * - otr_top
     - routed hold repair with the inputs 10 ps early, missing ends only (not kept)
     - GDS
     - +22.8 (flow)
     - 0
     - +5.2 (flow, inputs 10 ps early), 988 hold buffers
     - not recorded
     - 0
     - not recorded
   * - otr_top
     - the same with 30 ps of setup kept (kept, commit 678b285)
     - GDS, flat timing
     - +38.4 (flow)
     - 0
     - flat +5.3, 0 bank pins outside (986 hold buffers)
     - not recorded
     - 0
     - not recorded
   * - otr_top
     - release 1.4, clean ``make signoff`` with the record (commit 678b285), ``release.rst``
     - GDS, sign-off
     - +38.4 (flow), sign-off +38.5
     - 0
     - sign-off +7.0 (986 hold buffers); flat timing +5.3, 0 bank pins outside
     - not recorded
     - 0; drop 1.80%
     - 13,941
   * - both
     - release 1.4 with the revised benches, clean ``make signoff`` with the record
       (commit 1d3df17, same final DEFs as commit 678b285), ``release.rst``
     - GDS, sign-off
     - sign-off +38.5 (top), +36.7 (bank)
     - 0
     - sign-off +7.0 (top), +13.1 (bank); flat timing +5.3, 0 bank pins outside
     - not recorded
     - 0; drop 1.80%, 0.55%
     - 13,941, 3,102

Pictures
--------

``make pictures`` drew each routed level of commit 678b285 from its final DEF into ``build/pictures``
(``scripts/unit_picture.py``). The placed standard cells are coloured by unit, the macros
and banks are grey with their names, and the power grid, fillers, decaps and taps are left
out. Registers keep their hierarchical names through synthesis, so they give their unit
directly. The logic between them has no hierarchical name, and each such cell takes the unit
of the nearest named cells through the nets (nets of more than 48 pins are not followed).
Units with less than 1% of the cells are drawn with enlarged markers. The top's picture
needs the bank abstract that the top was laid out with, and the script stops when a macro
outline covers placed cells.

.. image:: otr_top_units.png

.. image:: otr_bank_units.png

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - colour
     - instance names
   * - otr_top
     - upstream port, front end
     - blue
     - ``u_upstream_port.*``, ``u_front_end.*``
   * - otr_top
     - quota
     - vermilion
     - ``u_quota.*``
   * - otr_top
     - pair taps
     - green
     - ``gen_pair[*].u_request_tap.*``, ``gen_pair[*].u_tag_tap.*``,
       ``u_response_path.g_pair[*].u_return_tap.*``, ``u_response_path.g_pair[*].u_response_tap.*``
   * - otr_top
     - response arbiter
     - purple
     - ``u_response_path.u_arbiter.*`` and the output registers ``u_response_path.*``
   * - otr_top
     - merge
     - sky blue
     - ``u_merge.*``
   * - otr_top
     - APB block
     - pink
     - ``u_apb_block.*``
   * - otr_top
     - CPU stages, north and south
     - olive yellow
     - ``u_cpu_*``, ``cpu_*_repeater_*``
   * - otr_top
     - reset and other
     - dark grey
     - ``u_reset_sync_*``, ``*rst_n*`` and cells that no net reaches
   * - otr_bank
     - credits
     - orange
     - ``u_read_buffer.u_credit.*``, ``u_write_response.u_credit.*``
   * - otr_bank
     - read tag chain
     - blue
     - ``u_read_chain.*``
   * - otr_bank
     - write tag chain
     - vermilion
     - ``u_write_chain.*``
   * - otr_bank
     - read buffer
     - green
     - ``u_read_buffer.*``
   * - otr_bank
     - write response
     - purple
     - ``u_write_response.*``
   * - otr_bank
     - sweep
     - magenta
     - ``u_sweep.*``
   * - both
     - clock tree and repair buffers
     - light grey
     - ``clkbuf_*``, ``hold*``, ``rebuffer*``, ``input*``, ``output*``, ``load_slew*``,
       ``max_length*``, ``scan_*_buffer``, ``macro_clock_buffer_*``, ``*_junction`` and the like
