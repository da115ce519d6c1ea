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
