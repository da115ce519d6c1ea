Top placement: scan chain ends, the north end and bank scan wires
=================================================================

The top was placed with the banks as hardened blocks from a frozen copy of the bank's
views. Figures are at SS from the flow's placed report (estimated wires) and from a global
route estimate of the same database. Every figure that crosses a bank pin rests on the
bank's abstract and is an estimate.

Before
------

With the RTL that takes the load select off the headroom adder and the reset gate off
``m_axi_rready``, the old stitch and no synchronizer pairing, the placed top missed by
155 ps (TNS -4,461 ps). The worst paths were:

- ``s_axi_bready`` into the B merge's input buffers (-155 ps). The B merge stood at
  y = 150 um, 256 um south of the pin, because the placer drew it towards the pair taps::

      410.0  410.0 ^ input external delay
       81.7  508.1 ^ max_length16070/Y (BUFx2_ASAP7_75t_R)
       96.8  771.1 ^ max_length16484/Y (BUFx2_ASAP7_75t_R)
                    -155.0   slack (VIOLATED)

- scan chain ends. The old stitch ended each chain at the west end of a horizontal band
  of the core, so chains from the north and south ended in the CPU strips, up to 200 um
  from their ``scan_out`` pin, with the wire over the west bank column where no repeater
  can stand. In the first placement the top's ``scan_out[65]`` and ``[66]`` missed by 3.4
  and 1.4 ps, and the bank outputs ``scan_out[11]``, ``[57]`` and ``[61]`` by 91, 72 and 12.5 ps.
- bank scan wires between the west pins and the banks' spine-edge pins. The Steiner
  estimate cut across the banks, and repair strung small buffers along it::

      82.0  477.5 ^ rebuffer5173/Y (BUFx2_ASAP7_75t_L)     33.3 fF, 203 ps slew
     203.6  681.1 ^ rebuffer5174/Y (BUFx2_ASAP7_75t_L)
                    -223.5   slack (VIOLATED)   gen_bank[0] scan_in[5]

- 64 tracks of global-route overflow: 53 on M7 in one column at x = 69 um, where two
  CPU bits' repeater and stage flops had been pushed under an M9 strap whose via stacks
  leave one M7 track, and 11 on M6 over the quota SRAM under the M8 straps' via stacks.

Fixes
-----

- Scan stitch. Synchronizer second stages are found through the reset NOR2 (up to two
  gates), or by name within the same instance. The three APB synchronizers pair by
  connection, so ``SCAN_SYNC_FIRST`` is on again. Each chain now starts at the flop
  nearest its ``scan_in`` pin and ends at the flop nearest its ``scan_out`` pin (both at
  the spine's west edge beside the centre channel). The rest of a clock's flops are cut
  into sectors around the pins, and each chain runs out along one half of its sector and
  back along the other. The bank keeps 8 chains on ``clk`` of at most 1,000 flops.
- A fixed junction buffer on each of the 128 bank scan nets at the spine end of the
  centre channel, so that the estimate and repair follow the real route.
- An inclusive region at the north end of the spine for the upstream port and the B merge.
- CPU stage flops and repeaters kept out of the columns under the M9 straps.
- A setup repair after the placement's slew and length repair.

After
-----

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placed WNS / TNS (ps)
     - -155.0 / -4,461
     - -82.0 / -1,330
   * - global route WNS / TNS (ps)
     - -136.1 / -652 (first placement)
     - -43.8 / -398
   * - worst scan port path (ps)
     - -223.5 (bank 0 ``scan_in``)
     - -23.6 (bank 1 ``scan_in[7]``), top chain ends met
   * - overflow (tracks)
     - 64 (M6 11, M7 53)
     - 50 (M3 23, M5 9, M6 4, M7 13, M4 1)

The M7 column under the strap and the M6 overflow over the quota SRAM are gone. The overflow
left sits where the north strip meets the spine's north-west corner (x 90 to 110 um,
y 390 to 400 um), which the north-end region has made denser.

Bank pin paths after the fixes, worst per bank at the placed stage (slack in ps, with the
bank's slow view at its pins):

.. list-table::
   :header-rows: 1

   * - pair
     - bank
     - into the bank's pins
     - out of the bank's pins
   * - 0
     - 0, 1
     - 46.4 (``b_ret_valid``), -23.6 (``scan_in[7]``)
     - -80.5, -82.0 (response tap ``u_r_merge.out_data``)
   * - 1
     - 2, 3
     - 155.9, 101.2
     - 67.4, 70.0
   * - 2
     - 4, 5
     - 138.1, 13.7 (``r_ret_valid``)
     - 72.6, 69.3
   * - 3
     - 6, 7
     - 110.2, 59.7
     - 31.4, 22.8 (response tap ``u_b_merge.out_data``)

What is left
------------

- Pair 0's response tap, from the bank's ``r_rsp_valid`` pin to ``u_r_merge.out_data``
  (-82 ps placed, -26 ps routed). The bank's valid enters the 2:1 merge's select and then
  a 256-bit mux select (about 12 levels and three fanout buffers), so this bank output path
  takes 728 ps of the 364 ps that the bank's budget leaves the top. It needs the select
  to come from registered state, with the incoming valid only at the last mux level.
- The front end's ``change_read_held`` and ``change_write_held`` (-44 ps routed).
- The global-route overflow above, and the placed WNS, which is still short of -45 ps.
- Nothing was routed in detail, and the flat timing with the bank's own parasitics was
  not run.

Response path regions
=====================

The response path is now placed by the floorplan. Each pair's return, response, request and
tag taps (``u_response_path.g_pair[p].*`` and ``gen_pair[p].*``) share one inclusive region at
the pair's latitude in the spine. The response arbiter joins the upstream port in the north-end
region, and the request merge and the ``m_axi`` return registers form a south-end region. Every
region spans the spine between the bank keep-outs (77.7 um). Its height comes from its members'
cell area at a utilization of 45% (``OTR_REGION_UTILIZATION``), which stays below the placement
density of 0.5 that the placer applies to each region on its own. The north end counts the quota
SRAM as well. Pair 0 and pair 3 give way to the two ends where they would overlap.

Only registers and clock gates keep their module's name after synthesis. A gate therefore joins
a group by connectivity, when every register it is fed by or feeds belongs to that group (ports
and bank pins count for none).

.. list-table::
   :header-rows: 1

   * - region
     - y (um)
     - cells (registers)
     - cell area (um2)
   * - north_end
     - 344.86 to 393.46
     - 6,154 (3,564)
     - 1,557.5
   * - pair_0
     - 307.33 to 344.86
     - 5,038 (2,944)
     - 1,311.0
   * - pair_1
     - 233.83 to 271.37
     - 5,037 (2,944)
     - 1,310.9
   * - pair_2
     - 135.34 to 172.87
     - 5,041 (2,944)
     - 1,311.4
   * - pair_3
     - 50.78 to 88.31
     - 5,037 (2,944)
     - 1,311.2
   * - south_end
     - 13.25 to 50.78
     - 5,084 (3,038)
     - 1,311.8

Before
------

The placed top missed by 62.9 ps (TNS -945 ps). Pair 0's response tap was spread over
x 40 to 222 um and y 133 to 403 um, because its ``out_data`` registers were drawn north
towards the arbiter. The select tree from the input buffers' ``empty_flag`` then ended in
three long wires::

     1   16.2  105.8   64.4  709.2 ^ rebuffer11220/Y (BUFx2_ASAP7_75t_L)
     1   10.5   72.0   86.0  795.1 ^ rebuffer16647/Y (BUFx2_ASAP7_75t_L)
     1   12.9   85.5   72.5  867.7 ^ rebuffer18155/Y (BUFx2_ASAP7_75t_L)
                             -62.9   slack (VIOLATED)

Next came ``s_axi_rready`` into the arbiter's input buffers (-45.6 ps), with the arbiter at
y 72 to 268 um, the CPU northbound stage bit 399 (-30.8 ps) and the front end's
``change_read_held`` (-23.3 ps).

Runs
----

1. Regions alone: -199.3 ps, TNS -18,964 ps. The placement's own repair ended at -32.5 ps,
   but legalization then moved cells by up to 238.9 um. Repair puts a new buffer into the
   group of the cells around it, so legalization pulled the buffers of the pair-to-arbiter
   wires back into the pair's region. ``rebuffer5809`` stood at y = 88 um beside pair 3's
   ``out_data`` register and drove the 308 um to the arbiter alone::

        2   54.6  225.9  198.6  544.6 ^ rebuffer5809/Y (BUFx3_ASAP7_75t_R)
        1    0.8   40.1  411.8  956.3 ^ _064217_/Y (OA332x1_ASAP7_75t_R)
                               -199.3   slack (VIOLATED)

2. Repair's cells taken out of the groups before detailed placement (``post_resize.tcl``):
   -53.2 ps, TNS -334 ps, with legalization moving cells by up to 66.4 um.
3. A second setup repair after detailed placement, followed by another detailed placement and
   mirroring pass (``post_detail_place.tcl``): -34.5 ps, TNS -188 ps. The second repair took
   back every step it tried, so the 19 ps came from the second legalization and mirroring
   pass. We have not looked into why.

After
-----

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (run 3)
   * - placed WNS / TNS, slow (ps)
     - -62.9 / -945
     - -34.5 / -188
   * - failing endpoints
     - not counted
     - 15 (2 response path, 13 CPU northbound)
   * - hold, slow / fast (ps)
     - 20.7 / 5.2
     - 20.5 / 4.1
   * - pair 0 response tap (um)
     - x 40 to 222, y 133 to 403
     - x 94 to 171, y 307 to 345
   * - worst from ``s_axi_rready`` (ps)
     - -45.6
     - +93.2
   * - worst into pair 0 ``out_data`` (ps)
     - -62.9
     - +115.7
   * - worst from pair 3 ``out_data`` to the arbiter (ps)
     - not a worst path
     - +60.0
   * - worst into ``change_*_held`` (ps)
     - -23.3
     - +1.7
   * - cells, cell and tap area (um2)
     - 70,616, 13,195
     - 71,869, 13,269

``scripts/check_floorplan.py`` passes on the new placement.

What is left
------------

- The credit from the arbiter back to pair 3's response tap, ``u_arbiter.u_r_merge.in_credit[3]``
  to ``g_input[0].u_buffer.read_pointer[0]`` and ``[1]`` (-34.5 and -15.0 ps). The credit
  crosses the spine (about 300 um, four BUFx3, 218 ps) and then passes six levels of the
  tap's read logic, whose gates drive 14 to 16 fF at up to 166 ps of slew. Both ends sit where
  the plan puts them, so the remaining fix lies in that logic's sizing or in the RTL (a register
  on the credit at the tap, if the 4-entry credit loop allows one more cycle).
- CPU northbound bits 378 to 399 (-30.8 to -0.6 ps), unchanged by this work: the east end of
  the bus, where the repeater drives 54 fF into the north flop at 692 ps of slew.
- The front end has no region and still spreads over the whole spine (y 9 to 405 um). The
  plan puts it at the north end, but at 45% the pair 0 band has no room for it beside the
  arbiter, the upstream port and pair 0's taps.
- Global route, congestion inside the regions, the clock tree and hold after it were not run.

Routed bank views
-----------------

The runs above read views of the placed bank (92.0 x 88.6 um). Once the bank was
routed its outline became 96.3 x 84.5 um and its views gained the real clock
insertion, and a clean rebuild from the committed files (``make layout``) placed the top
at -93.0 ps, TNS -1,961 ps, with a new set of worst paths::

    u_upstream_port.u_aw_skid.main_data[69] -> u_upstream_port.u_aw_skid.skid_valid   -93.0
    gen_bank[1].gen_present.u_bank -> scan_out[8]                                     -87.5
    u_upstream_port.u_aw_skid.main_data[69] -> u_front_end...u_aw_tags.count[3]       -77.5

The first ran from the AW skid's ID bits through the bank hash, the credit select of
that bank and the dispatch decision into the credit counters. The upstream port now
hashes the bank ahead of its skid register and stores it with the request.

.. list-table::
   :header-rows: 1

   * - figure
     - clean rebuild
     - bank hashed ahead of the skid
   * - WNS, TNS (ps)
     - -93.0, -1,961
     - -94.4, -360
   * - worst AW dispatch path (ps)
     - -93.0
     - not among the failing endpoints
   * - worst bank scan output to ``scan_out`` (ps)
     - -87.5
     - -94.4
   * - worst in the arbiter's R select (ps)
     - not a worst path
     - -65.7

What is left: the bank chains' scan outputs from the north-east bank reach the west
``scan_out`` pins through about 350 um of wire and four buffers (about 450 ps after the
bank's own 319 ps clock-to-output), against the 40% scan budget that holds in ``func``
too; and the arbiter's 4:1 R select from its buffers' empty flags, the pattern already
fixed in the pair taps, whose output register sits far from the logic. Both are open.
The top's placed setup is therefore -94.4 ps against the -45 ps aim.

Regions as fences
=================

Both open paths of the last section had one cause. The detailed placer keeps every cell that
is not in a group out of that group's region, so the inclusive regions of the spine acted as
fences for all other cells. ``post_resize.tcl`` had taken the repair buffers out of their
groups, and legalization then packed them into the free rows just outside the regions. In the
spine the rows at y = 288 to 290 um (below pair 0) and 377 to 380 um (above the north end) held
about 250 cells each, against about 35 in a row inside a region.

- Bank 1's ``scan_out[6]`` left the bank at y = 335 um, ran north to a buffer at y = 377 um,
  south to one at y = 278 um and only then to the junction buffer at y = 194 um. That is about
  450 um of wire for a route of 275 um::

      1   11.2   95.3  319.0  166.1 ^ gen_bank[1].gen_present.u_bank/scan_out[6] (otr_bank)
      1   17.9   81.1  122.5  365.2 ^ load_slew19122/Y (BUFx3_ASAP7_75t_L)       (100, 377 um)
      1   27.3  116.1  109.6  558.6 ^ ..._scan_out_6__junction/Y (BUFx4_ASAP7_75t_R)
                                                           -94.4   slack (VIOLATED)

- The arbiter's select from ``g_input[0].u_buffer.empty_flag`` at y = 375 um went through
  ``rebuffer17910`` and ``rebuffer18453`` at y = 290 um and back to the 4:1 gates and
  ``out_data`` at y = 330 to 379 um, two trips of 90 um on small buffers (-65.7 ps).

The arbiter, its output register and the select were already where the plan puts them, between
pair 0's taps and the ``s_axi`` pins, and the bank scan pins stay on the west edge in the centre
channel, as ``scripts/check_floorplan.py`` requires. We changed two things:

- ``post_resize.tcl`` removes every group and region before the setup repair. Global placement
  has already put each group's members in its region, so legalization only moves cells locally.
- The junction buffers in ``tapcell.tcl`` are now BUFx6f in LVT instead of BUFx4 in RVT. Each
  drives about 97 um of wire and the pin's 10 fF alone.

Run
---

One run, with the floorplan stages cleaned and the routed bank's views::

    make -f tools/flow.mk LEVEL=otr_top orfs-clean_floorplan
    make -f tools/flow.mk LEVEL=otr_top NUM_CORES=4 \
        OTR_BANK_VIEWS=/work/main/build/otr_top_scratch/bank_routed/views \
        synth floorplan place placed

No endpoint fails now. Legalization moved cells by 0.2 um on average and 88.5 um at most. We
did not look into which cell moved 88.5 um. Bank 1's chain now runs straight down the spine to the junction::

      1    5.4   47.9  301.6  148.7 ^ gen_bank[1].gen_present.u_bank/scan_out[6] (otr_bank)
      1   13.6   62.1   59.2  337.2 ^ load_slew19263/Y (BUFx3_ASAP7_75t_L)       (170, 194 um)
      1   27.3   51.6   57.0  394.2 ^ ..._scan_out_6__junction/Y (BUFx6f_ASAP7_75t_L)
                                                            73.4   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placed WNS / TNS, slow (ps)
     - -94.4 / -360
     - +13.0 / 0
   * - hold, slow / fast (ps)
     - 20.3 / -1.7
     - 20.3 / -0.4
   * - worst bank scan output to ``scan_out`` (ps)
     - -94.4 (``scan_out[14]``)
     - +73.4 (``scan_out[14]``)
   * - worst into the arbiter's R ``out_data`` (ps)
     - -65.7
     - +119.0
   * - cells in the spine row at y = 290.52 um
     - 248
     - 44
   * - cells, cell and tap area (um2)
     - 73,188, 13,426
     - 73,257, 13,430

``scripts/check_floorplan.py`` passes (0 misses). The early sign-off check on the placed DEF
with the routed bank's folder (``-D bank=``) passes all that it runs: lock, placement,
exceptions, constrained and sdc. It runs with ideal clocks and no parasitics, and leaves
slack, electrical and the later checks unrun.

What is left
------------

- The worst path is now the CPU northbound bus at its east end (``u_cpu_nb_south.q[399]`` to
  ``u_cpu_nb_north.q[399]``, +13.0 ps), where the repeater drives 51.6 fF into the north flop
  at 631 ps of slew. It was -30.8 ps in an earlier run and is not changed here.
- Hold at the fast corner is -0.4 ps into the quota SRAM's write address. That is left to the
  hold repair after the clock tree.
- Global route, the clock tree and hold after it were not run on this placement.
