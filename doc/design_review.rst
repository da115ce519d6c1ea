Popayan-OTR design review
=========================

The architecture was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each fault below
was shown with its failing case and the plan was corrected. No requirement was
eased. R1 to R10 come from that review, and S1 and S2 from a second review of the
request handling, which changed the architecture.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two requests to one bank on consecutive cycles, with IDs in slots 2\ *k* and
       2\ *k* + 1, share tail-table row *k*. The second read is captured on the
       edge that writes the row, and a bypass that compared slots let it use
       read-during-write data. It could start a second chain (per-ID order
       broken) or cut a chain (hang, tag and quota leak), about one pair in
       2,000 at full rate.
     - high
     - The bypass compares rows (slot[7:1]) and holds the whole row as written,
       the other half taken from the last read or bypass.
     - ``+test=ordering``, the Murphi pipeline model (same-row read and write
       returns unknown), the SRAM model returning X in that case
   * - R2
     - A limit of 0 written for a master with nothing open stalls its next AR
       for ever, and since an AXI request stays up until accepted, every other
       master waits behind it.
     - high
     - Limits run from 1 to 1023, and a write of 0 gets PSLVERR and changes
       nothing. A master at its limit holds the channel for one round trip, which
       the specification states.
     - ``+test=quota``
   * - R3
     - A limit write right after reset reaches the core during the 64-row quota
       sweep, reads a stale row and corrupts the headroom, and the sweep then
       overwrites its row. Both can also compete for the write port.
     - high
     - The crossing carries ``core_ready`` (reset released and every sweep done),
       and core accesses get PSLVERR until it is set.
     - ``+test=apb_reset``
   * - R4
     - A core reset alone while the controller holds open tags. The same tags are
       reused after reset, and stale beats or B land on new transactions.
     - high
     - ``rst_n`` also resets the AXI neighbours (integration notes). A returned R
       or B for a tag that is not live is dropped and counted, and beat state is
       cleared at allocation.
     - ``+test=core_reset``
   * - R5
     - A reset of one side of the APB handshake cleared the held address, data or
       read data while the other side used it (PRDATA 0 with OKAY, or a write of
       limit 0 to row 0).
     - medium
     - Only the request and acknowledge registers are reset. The core copies the
       held values in the first cycle it sees the request, and the APB side ends
       a transfer only on acknowledge and ``core_ready``.
     - ``+test=apb_reset``, ``+test=reset_both``
   * - R6
     - An exclusive read and write of one ID leave with different tags, so the
       controller's exclusive monitor never matches them, and another master's
       write can match by chance.
     - high
     - Exclusives are not supported. ``AxLOCK`` is cleared downstream, so an
       exclusive access gets OKAY, and the interconnect's global monitor resolves
       exclusives (integration notes).
     - ``+test=exclusive``
   * - R7
     - With one burst at a time, a head's beat 0 sent by the bypass holds the R
       channel until its beat 1 arrives, and R idles for the gap while other
       banks wait.
     - medium
     - Heads stream, and banks, taps and arbiter switch at any beat. Read data of
       different IDs may interleave.
     - ``+test=spaced``
   * - R8
     - The bank at 88 um tall needed four macro columns, three of them facing the
       back of another macro, leaving about 870 pin nets to cross on M6 alone.
     - medium
     - Four facing pairs in one row along the bank's north edge, each pair
       sharing an escape channel that opens into the logic.
     - bank floorplan script, congestion map of the first global route (run
       record)
   * - R9
     - About 1,730 nets cross the spine between pairs 0 and 1, about 105% of the
       M5 and M7 tracks of a 60 um spine.
     - medium
     - Spine 80 um, banks about 90 x 92 um, outline still 1.6. Fallback: one
       shared response bus muxed at each pair tap, one cycle more of release
       latency.
     - top floorplan script, congestion map of the first placement (run record)
   * - R10
     - The 12 um north strip over the spine held about 540 um\ :sup:`2` of port
       registers, muxes and buffers in 720 um\ :sup:`2`.
     - low
     - The AXI port registers sit in the spine's ends, and the strips hold only
       the CPU stages.
     - top floorplan script, congestion map of the first placement (run record)
   * - S1
     - Same-ID accesses to the same address get different downstream IDs, so the
       controller may reorder them (a read passing an older read, or a write
       passing an older write).
     - high
     - The controller must perform accesses of one direction to overlapping
       addresses in the order it accepted them (integration notes). The design
       issues them in arrival order.
     - ``+test=ordering`` (AW and AR order per ID at ``m_axi``)
   * - S2
     - Writes and reads longer than two beats were answered with an error, though
       AXI4 allows up to 256 beats.
     - high
     - Writes of any length are forwarded under one tag, and reads longer than two
       beats are split into linked pieces of at most two beats.
     - ``+test=bursts``, ``+test=random``

The review also worked through these and found them to hold: the mid-spine
fallback stage keeps every pair at equal depth and reaches exactly 7 cycles, the
same-cycle link and release rule, pre-allocation, per-ID order of R and B through
the taps, headroom accounting in steady traffic, the bank's pin count against its
edge, the CPU bus on M7 over the columns (about 27% of the tracks) and the cell
counts against the ceilings. The link loop closes (about 740 of 830 ps) only when
the per-tag slot match is formed during the SRAM read, which the specification
states.
