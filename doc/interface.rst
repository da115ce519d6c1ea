Popayan-OTR interface
=====================

This document gives what is seen at the ports and registers of ``otr_top``, with
``BANKS`` at its default of 8. Every port is on ``clk`` except the APB port and
``presetn``, which are on ``pclk``. Signals are active high unless the name ends in
``_n``. The internal pipeline, the quota arithmetic and the reset lengths are
derived in the *Popayan-OTR specification*, and this document refers to its
sections by title.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a
       synchronizer. ``clk`` must run while it is low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously, released through a
       synchronizer. ``pclk`` must run while it is low

Upstream AXI4 slave
~~~~~~~~~~~~~~~~~~~

All on ``clk``, north edge. The meaning of each field is AXI4's, and the rules
below say only what this design adds.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - name
     - dir
     - width
     - meaning
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axi_awid``
     - in
     - 11
     - write ID, master index in bits [10:5]
   * - ``s_axi_awaddr``
     - in
     - 40
     - byte address
   * - ``s_axi_awlen``, ``s_axi_awsize``, ``s_axi_awburst``
     - in
     - 8, 3, 2
     - burst length minus one, beat size, burst type
   * - ``s_axi_awlock``, ``s_axi_awcache``, ``s_axi_awprot``, ``s_axi_awqos``
     - in
     - 1, 4, 3, 4
     - attributes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wlast``
     - in
     - 256, 32, 1
     - write data, byte strobes, last beat
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axi_bid``, ``s_axi_bresp``
     - out
     - 11, 2
     - write response ID and code
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axi_arid``
     - in
     - 11
     - read ID, master index in bits [10:5]
   * - ``s_axi_araddr``
     - in
     - 40
     - byte address
   * - ``s_axi_arlen``, ``s_axi_arsize``, ``s_axi_arburst``
     - in
     - 8, 3, 2
     - burst length minus one, beat size, burst type
   * - ``s_axi_arlock``, ``s_axi_arcache``, ``s_axi_arprot``, ``s_axi_arqos``
     - in
     - 1, 4, 3, 4
     - attributes
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``s_axi_rid``, ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rlast``
     - out
     - 11, 256, 2, 1
     - read ID, data, response code, last beat of the upstream burst

Downstream AXI4 master
~~~~~~~~~~~~~~~~~~~~~~

All on ``clk``, south edge. The channels and widths are those of the upstream port
with the directions reversed, except that every ID is 9 bits.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - name
     - dir
     - width
     - meaning
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``m_axi_awid``
     - out
     - 9
     - tag, {bank[2:0], write tag[5:0]}
   * - ``m_axi_awaddr``, ``m_axi_awlen``, ``m_axi_awsize``, ``m_axi_awburst``
     - out
     - 40, 8, 3, 2
     - as received upstream
   * - ``m_axi_awlock``
     - out
     - 1
     - always 0
   * - ``m_axi_awcache``, ``m_axi_awprot``, ``m_axi_awqos``
     - out
     - 4, 3, 4
     - as received upstream
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``
     - out
     - 256, 32, 1
     - as received upstream
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - write response handshake. ``m_axi_bready`` is 0 while ``rst_n`` is low,
       and 1 from at most 5 ``clk`` cycles after it rises, through the sweep
   * - ``m_axi_bid``, ``m_axi_bresp``
     - in
     - 9, 2
     - tag of the answered write, response code
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``m_axi_arid``
     - out
     - 9
     - tag, {bank[2:0], read tag[5:0]}
   * - ``m_axi_araddr``, ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``
     - out
     - 40, 8, 3, 2
     - one read piece (section Reads). ``m_axi_arlen`` is 0 or 1
   * - ``m_axi_arlock``
     - out
     - 1
     - always 0
   * - ``m_axi_arcache``, ``m_axi_arprot``, ``m_axi_arqos``
     - out
     - 4, 3, 4
     - as received upstream
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - read data handshake. ``m_axi_rready`` is 0 while ``rst_n`` is low, and 1
       from at most 5 ``clk`` cycles after it rises, through the sweep
   * - ``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 9, 256, 2, 1
     - tag of the answered piece, data, response code, last beat of the piece

APB slave
~~~~~~~~~

All on ``pclk``, west edge. The protocol is APB3 (no ``pprot`` or ``pstrb``).

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - name
     - dir
     - width
     - meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - select, access phase, write
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid in the cycle with ``apb_pready`` high and
       ``apb_pslverr`` low
   * - ``apb_pready``
     - out
     - 1
     - ends the access phase, 0 while ``presetn`` is applied
   * - ``apb_pslverr``
     - out
     - 1
     - error response, valid in the cycle with ``apb_pready`` high

CPU pass-through bus
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - name
     - dir
     - width
     - edge
     - meaning
   * - ``cpu_sb_in``
     - in
     - 400
     - north
     - southbound bus from the CPU cluster
   * - ``cpu_sb_out``
     - out
     - 400
     - south
     - ``cpu_sb_in`` two ``clk`` cycles later
   * - ``cpu_nb_in``
     - in
     - 400
     - south
     - northbound bus from the memory side
   * - ``cpu_nb_out``
     - out
     - 400
     - north
     - ``cpu_nb_in`` two ``clk`` cycles later

A bit captured from ``cpu_sb_in[k]`` at rising edge *t* is driven on
``cpu_sb_out[k]`` from edge *t* + 1 until edge *t* + 2, so the receiver takes it at
edge *t* + 2. The northbound bus behaves the same way. There is exactly one
register in each edge's strip per bit and no logic between them. The stages have
no reset and ignore ``rst_n``, so the bus keeps passing data through a core reset.
In shift mode the stages are scan flops and the outputs carry scan data.

Pins are placed so that each bit crosses the outline straight. ``cpu_sb_in[k]`` on
the north edge and ``cpu_sb_out[k]`` on the south edge are at the same x, over the
west bank column. ``cpu_nb_in[k]`` on the south edge and ``cpu_nb_out[k]`` on the
north edge are at the same x, over the east bank column. The pin order is handed
off as a view (see the integration notes).

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable, 1 in shift mode, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in shift mode. Holds both reset synchronizer outputs inactive
   * - ``scan_in[8*b+i]``, ``scan_out[8*b+i]``
     - in, out
     - 64, 64
     - ``clk``
     - chain *i* (0 to 7) of bank *b* (0 to 7). Tied to 0 at ``scan_out`` for a
       bank that does not exist
   * - ``scan_in[94:64]``, ``scan_out[94:64]``
     - in, out
     - 31, 31
     - ``clk``
     - chains of the top's ``clk`` flops
   * - ``scan_in[95]``, ``scan_out[95]``
     - in, out
     - 1, 1
     - ``pclk``
     - chain of the top's ``pclk`` flops

In functional mode ``scan_in`` is ignored and ``scan_out`` carries no function. In
shift mode both clocks run at 10 ns. Every chain holds at most 1,000 flops of one
clock domain. The flops have only an inverted output, so a chain may invert, and
the scan shift simulation takes each chain's inversion from the stitched netlist.
Before stitching, the RTL ties every ``scan_out`` bit to 0.

Requests
--------

Upstream handshakes follow AXI4. ``s_axi_awready`` never waits for ``s_axi_wvalid``,
and ``s_axi_wready`` is high only for beats of a write whose AW has been accepted.
The write data of each AW follows on W in AW order with no interleaving, as AXI4
requires of the master.

Each request is checked in arrival order, separately for reads and writes. A
request is forwarded when its master has headroom under its limit (section Quota
of the specification), its bank has a free tag and the output queue has room.
Otherwise it waits at the head of its channel, and every later request on that
channel waits behind it, whatever its master. A master at its limit can therefore
hold its channel for one memory round trip, until one of its own transactions
completes.

The bank of an ID is its hash modulo ``BANKS``, with ``hash[2:0] = ID[2:0] ^ ID[5:3] ^
ID[8:6]``. The downstream ID is {bank[2:0], tag[5:0]}. The tag is any tag of that
bank that is not open, and the testbench must not predict it. A downstream ID is
never issued again while a transaction under it is open. A read tag is open from
its AR at ``m_axi`` until the beat with ``m_axi_rlast`` of that piece is accepted, and
a write tag from its AW until its B is accepted.

Forwarded requests leave at ``m_axi`` in the order in which they were accepted at
``s_axi``, reads and writes each in their own order. The pieces of a split read
leave one after another, with no other read between them.

Writes
~~~~~~

Every legal AXI4 write is forwarded as one AW under one write tag, with every field
unchanged except the ID and ``m_axi_awlock``. Its W beats leave at ``m_axi_w``
unchanged, in the order of the AWs at ``m_axi_aw``. The timing of W against its AW
at ``m_axi`` follows AXI4 and is otherwise free. One B is returned upstream per AW.

Reads
~~~~~

A read of one or two beats is forwarded as one AR, with every field unchanged
except the ID and ``m_axi_arlock``. A longer read is split into pieces of at most two
beats. Each piece has its own read tag in the same bank, and the pieces keep the
attributes of the upstream read.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - upstream burst
     - pieces at ``m_axi_ar``
   * - INCR, *n* > 2 beats
     - piece *k* covers beats 2\ *k* and 2\ *k* + 1 (the last piece may have one),
       burst INCR. Piece 0 starts at ``s_axi_araddr``, piece *k* > 0 at
       aligned(addr, size) + 2\ *k* x 2\ :sup:`size`
   * - FIXED, *n* > 2 beats
     - pieces of two beats (the last may have one), each at ``s_axi_araddr``, burst
       FIXED
   * - WRAP, *n* > 2 beats
     - *n* single-beat pieces, piece *k* at the wrapped address of beat *k*, burst
       INCR
   * - any burst of 1 or 2 beats
     - one piece, unchanged

The upstream R beats of a read carry the beats of its pieces in piece order, with
each beat's data and ``m_axi_rresp`` passed through and ``s_axi_rid`` set to the
original ARID. ``s_axi_rlast`` is 1 only on the last beat of the last piece.

Responses
---------

``s_axi_rresp`` and ``s_axi_bresp`` are the controller's ``m_axi_rresp`` and
``m_axi_bresp`` for the same beat or write. The design makes no error response of
its own on AXI, and every legal length and burst type works.

Responses of one ID leave in the order of the requests of that ID, for reads and
for writes separately, and the beats of one read are not interleaved with the
beats of another read of the same ID. Between different IDs the order is free, and
R beats of different IDs can interleave at any beat. Two banks that hold a
response in the same cycle are served in turn by round-robin arbitration at every
level, so neither waits for ever.

A returned R beat or B whose tag is not live in its bank, or whose bank number is
not below ``BANKS``, is accepted at ``m_axi``, dropped and counted in ``STRAY_R`` or
``STRAY_B``. Each stray R beat counts once. A tag is live from its allocation until
its last beat or its B leaves the bank, which is before that response appears at
``s_axi``, and a freed tag can be allocated again in the next cycle. At the ports,
a return is therefore stray when its bank number is not below ``BANKS``, or when no
request of its bank lies between its acceptance at ``s_axi`` and its last response
there. A return for a tag whose request the controller has not yet accepted is a
controller fault, and its outcome is not defined. A beat for a live tag beyond the
length of its piece is a controller fault, and its outcome is not defined.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - back-to-back requests of one ID
     - linked in arrival order, responses in that order
   * - back-to-back requests of two IDs in one bank whose slots share a tail-table
       row (slots 2\ *k* and 2\ *k* + 1)
     - each ID keeps its own order, neither waits for the other, and no tag is
       lost
   * - read and write to one address
     - forwarded on their own channels, order free (AXI4 leaves it to the
       controller)
   * - same-ID accesses of one direction to overlapping addresses
     - forwarded in arrival order with different tags. The memory controller must
       perform them in the order in which it accepted them (integration notes)
   * - responses of two banks in one cycle
     - both leave, either first, as in section Responses
   * - read data of different IDs
     - may interleave at any beat
   * - exclusive read or write (``AxLOCK`` = 1)
     - forwarded with ``AxLOCK`` = 0, answered with the controller's response
       (OKAY from a plain memory, which AXI4 reads as exclusive not supported).
       Exclusives are resolved by the interconnect's global monitor
   * - limit lowered below a master's open count
     - open transactions complete normally, and the master's next request waits
       until its open count is below the new limit
   * - limit raised
     - a waiting request of that master that the new limit gives headroom is
       forwarded before the transfer ends, unless a tag credit or the output queue
       holds it
   * - limit written to 0 in either field
     - PSLVERR, neither field changes
   * - APB access during a core reset or the sweep that follows it
     - ``STATUS`` reads with ``core_ready`` = 0 from at most three ``pclk`` cycles
       after ``rst_n`` falls (the synchronizer's delay), every core register access
       gets PSLVERR and changes nothing
   * - APB access to a core register in the cycles after the sweep ends
     - PSLVERR until the APB side sees ``core_ready``, then normal. An access
       that follows a ``STATUS`` read of ``core_ready`` = 1, with no core reset in
       between, is answered normally
   * - AXI request during a core reset or the sweep
     - not accepted (``s_axi_awready``, ``s_axi_arready``, ``s_axi_wready`` are 0)
       and accepted once the sweep has ended

Registers
---------

The APB map is 32-bit registers at byte addresses. ``STATUS`` is answered by the APB
side itself. Every other register is a core register, read or written by a
four-phase handshake into the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 34 30

   * - address
     - name
     - access
     - contents
     - reset value
   * - 0x000
     - ``STATUS``
     - RO
     - bit 0 ``core_ready``: the core is out of reset and every table sweep has
       ended
     - 0
   * - 0x004
     - ``CONFIG``
     - RO
     - bits [3:0] ``BANKS``
     - 0x0000_0008
   * - 0x008
     - ``STRAY_R``
     - RO
     - bits [15:0] stray R beats dropped, saturating at 0xFFFF
     - 0
   * - 0x00C
     - ``STRAY_B``
     - RO
     - bits [15:0] stray B dropped, saturating at 0xFFFF
     - 0
   * - 0x100 + 4\ *m*
     - ``LIMIT[m]``
     - RW
     - bits [9:0] read limit, bits [25:16] write limit of master *m* (0 to 63)
     - 0x0200_0200 (64 x ``BANKS`` in both)
   * - 0x200 + 4\ *m*
     - ``OCCUPANCY[m]``
     - RO
     - bits [10:0] open reads, bits [26:16] open writes of master *m*
     - 0

Bits not listed read as 0 and are ignored on write. The reset values of the core
registers are set by ``rst_n`` and that of ``STATUS`` follows the core. ``presetn``
changes no register.

A transfer gets PSLVERR, and nothing changes, in these cases:

* an address not in the table (paddr[1:0] other than 0 included),
* a write to a read-only register,
* a ``LIMIT`` write with either field 0,
* any core register access while the APB side sees ``core_ready`` = 0.

Every other transfer gets OKAY. Wait states are free, but a transfer with
``core_ready`` = 1 and no reset takes at most 16 ``pclk`` cycles, from its setup
phase to the cycle with ``apb_pready`` high, both included, with ``clk`` at its
909 ps period and ``pclk`` at 5.0 ns or slower. A transfer that meets
a core reset is described in the specification, section Resets.

A limit is in force for every request forwarded after the transfer that wrote it
ends, and either the old or the new limit may apply to a request forwarded while
the transfer is in progress. A master's read is open from the cycle in which it
is forwarded, which lies between its acceptance at ``s_axi`` and the appearance of
its first piece at ``m_axi``, until its ``s_axi_rlast`` beat is accepted upstream. A
write is open in the same way until its B is accepted upstream. A request of
master *m* is forwarded only while fewer than its limit are open in its direction,
so the open count seen at ``m_axi`` never exceeds the limit in force.
``OCCUPANCY[m]`` reads the open count. It may exceed a lowered limit until
responses drain.
