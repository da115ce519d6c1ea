Popayan-OTR specification
=========================

Popayan-OTR is an outstanding-transaction regulator on one memory port of the
application processor. It sits between the system interconnect (north) and the
memory controller (south) and takes AXI4 reads and writes with 256-bit data and
11-bit IDs. It limits how many transactions each master has open, replaces each
ID by a tag that is unique while the transaction is open, so that the controller
may answer in any order, and restores AXI per-ID order on the way back. The chip
has two instances, one per pair of LPDDR5X channels. We build it in ASAP7 for
1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

The ports and registers are specified in the *Popayan-OTR interface*, and the
neighbours' duties in the *Popayan-OTR integration notes*.

Levels and the BANKS parameter
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 24 30

   * - level
     - module
     - instances
     - estimate
     - cell ceiling
   * - top
     - ``otr_top``
     - 1
     - 35,000 cells, 1 macro
     - 70,000
   * - bank partition
     - ``otr_bank``
     - ``BANKS``
     - 30,000 cells, 8 macros
     - 60,000

``BANKS`` is a parameter of ``otr_top``, 8 by default and 4 to 8 allowed. It is set
after the first synthesis so that both levels together come nearest 275,000
cells. Open capacity scales with it (64 reads and 64 writes per bank), and the rate
per cycle does not. ``otr_bank`` has no parameters and does not know its own
number. The top adds the bank number to the downstream ID. Every bank is one
hardened partition, placed in two orientations.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 44

   * - clock
     - functional mode
     - shift mode
     - contents
   * - ``clk``
     - 909 ps, setup uncertainty 27 ps, hold 8 ps
     - 10 ns
     - everything except the APB side of the register handshake
   * - ``pclk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - APB slave and its side of the handshake

In shift mode ``scan_en`` and ``scan_mode`` are 1, and in functional mode both are 0.
Scan chains never mix clock domains. The only crossings between the clocks are
the APB-to-core operation handshake, the ``core_ready`` status and the two reset
synchronizers.

``rst_n`` (core) and ``presetn`` (APB) are asserted asynchronously and released
synchronously, each through its own ``otr_reset_sync``. ASAP7 scan flops have no
asynchronous reset, so every functional register takes a synchronous reset from
the synchronizer output, and every port ready and valid is also gated by it. The
core reset reaches the functional registers of each region (each pair of banks
with its taps, the north end, the south end and the response path) through one
more register stage, so the bank's ``rst_n`` is synchronous. The two synchronizer
flops of each reset are the only flops outside the scan chains. In ``scan_mode``
their outputs are held inactive. What each reset does is given in section Resets.

Data flow
---------

Requests enter at the north, are checked and hashed by the front end, go down the
spine to one bank for a tag, and leave at the south as tagged requests. Read data
and write responses enter at the south, go up the spine to their bank, and leave
at the north through the response arbiter. Write data passes from north to south
without visiting a bank.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - level
     - job
   * - upstream port
     - top
     - input registers for AW, W and AR, output registers for R and B
   * - front end
     - top
     - quota headroom, ID hash, read split, tag credits, dispatch, W gate
   * - quota
     - top
     - quota table, sweep, APB operations on limits and occupancy
   * - pair taps
     - top
     - request tap, tag tap, return tap and response tap at each pair
   * - merge
     - top
     - joins each tag with its request payload, ``m_axi`` AR, AW and W outputs
   * - response arbiter
     - top
     - round robin over the four pair taps, at any beat, for R and for B
   * - APB block
     - top
     - APB slave on ``pclk``, register map, four-phase handshake
   * - CPU stages
     - top
     - one register per bit in the north strip and one in the south strip
   * - tag chains
     - bank
     - free lists, tag allocation, linking, head tracking, release, credits
   * - read buffer
     - bank
     - data macros, beat state, release pick, head-beat bypass, R output
   * - write response
     - bank
     - B order through the write chain, B output

Pipeline and latency
--------------------

Edges are counted from the edge at which the handshake completes (edge 0). Each
figure is without contention. The limit is 7 cycles on both paths, and the
pipeline below takes 6.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - edge
     - AR or AW to tagged request
     - read beat at a chain head to release
   * - 0
     - upstream input register
     - ``m_axi_r`` input register
   * - 1
     - front-end dispatch register
     - return tap at the pair
   * - 2
     - request tap at the pair
     - bank return register
   * - 3
     - bank input register, tail-table address register
     - data macro write, release pick, bypass register, tag-table address
   * - 4
     - bank tag output register (link and tail written)
     - bank R output register
   * - 5
     - tag tap at the pair (one-hot OR)
     - response tap at the pair
   * - 6
     - merge output register, ``m_axi_arvalid`` or ``m_axi_awvalid``
     - arbiter output register, ``s_axi_rvalid``

A B takes the same path as a read beat, to ``s_axi_bvalid`` at edge 6. Every bank
is the same depth from the front end, so at most one bank returns a tag in any
cycle and the tag taps are ORed without arbitration, which keeps the arrival order
at ``m_axi``. Each spine hop between registers is at most the spine's length, about
350 um, which is about 470 ps at SS with OCV and uncertainty on M5 and M7 with
repeaters. If the first placement shows a hop that does not fit, one stage is
added at mid-spine for every pair, which uses the spare cycle.

The sustained rate upstream is one AR, one AW, one W beat and one R beat per
cycle, and one B per cycle. At 256 bits and 1.1 GHz a beat per cycle is about
35 GB/s in each direction. The R and B rates hold for any spread of the traffic
over the banks: one ID alone, one bank alone or one pair alone also releases one R
beat per cycle while ``s_axi_rready`` is high, and one B per cycle while
``s_axi_bready`` is high, because one ID lives in one bank and one chain, and a
single streaming master must not be limited to a fraction of the port. Responses of
one ID that wait in its bank also leave one a cycle once the first of them has left
(section Bank ports, Responses). The bank's four response
credits cover the four-cycle credit loop for that reason.

Quota
-----

The master of a request is ID[10:5] (64 masters). Each master has a read limit
and a write limit of 10 bits, 1 to 1023, kept in the quota table (one row per
master). One AR and one AW from different masters can arrive in one cycle and the
macro has one read port, so the check does not read the table. The front end keeps
a signed headroom counter per master and direction in flops, set to the limit at
reset.

* A request is dispatched only when its master's headroom in its direction is
  above 0, its bank has a tag credit and the merge queue has room. Otherwise the
  channel waits.
* The headroom is decremented when the AW, or the first piece of a read, is
  dispatched, and incremented when the B handshake, or the handshake of the
  upstream beat with ``s_axi_rlast``, completes at ``s_axi`` (master taken from the
  returned ID).
* A limit write over APB reads the old limit, adds the difference to the headroom
  and writes the new limit. A lowered limit can drive the headroom negative, and
  the master then waits until enough of its transactions complete.
* An occupancy read returns limit minus headroom, the open count.
* The reset limit is the full capacity, 64 x ``BANKS``.

A limit of 0 is refused because a waiting request of a master with nothing open
would never be accepted, and AXI's rule that a request stays valid until accepted
would block every other master behind it. A master at a nonzero limit still holds
its channel for one memory round trip, until one of its own transactions
completes.

ID hash and banks
-----------------

The bank of an ID is ``hash modulo BANKS`` with ``hash[2:0] = ID[2:0] ^ ID[5:3] ^
ID[8:6]``, and its slot in the bank is ID[10:3] (256 slots). At 8 banks the map
from ID to {bank, slot} is one to one, because the slot gives ID[8:3] and then
``ID[2:0] = bank ^ ID[5:3] ^ ID[8:6]``. With fewer banks, IDs that share a bank and
slot share one chain and are kept in one order, which AXI allows. The bank never
needs the hash, since it takes the slot from the ID.

Each bank has 64 read tags and 64 write tags. The front end starts with 64
credits of each kind per bank, spends one per dispatched piece or write and gets
one back with each tag that the bank frees. A bank is therefore never sent a
request without a free tag.

Tag allocation and linking
--------------------------

Read and write tags are handled by two copies of the same chain logic. Each tag
holds in flops: live, the slot it belongs to, a next pointer with its valid bit,
a head flag and its beat state. The tail table holds, per slot, the last tag
allocated under it.

* **Pre-allocation.** A register holds the next free tag, found one cycle ahead
  from the free-list flops, so allocation adds nothing to the linking loop.
* **Tail table by row.** The tail table is a 128x64 macro with two slots per row
  (slot[7:1] selects the row, slot[0] the half), written with a mask over the
  half. The row is addressed with the request's slot straight from the bank's
  input pins, so the macro's address register is the first stage of that path,
  and the data arrives in the next cycle, when the link and the new tail are
  written (edge 4).
* **Row bypass.** A request to the same row in the next cycle is captured on the
  edge that writes the row, where the macro's read returns unknown data. It
  takes the whole row from a bypass register, which holds the row as written:
  the new tag in its half and the other half as last read or bypassed. The
  bypass compares rows, not slots, so sibling slots 2\ *k* and 2\ *k* + 1 are
  covered.
* **Linking.** The chain of the slot is open when its tail tag is live, belongs
  to the same slot and is not being freed in this cycle. The new tag is then
  written as the tail's next and is not a head. Otherwise the new tag starts a
  chain as its head. To close the loop behind the macro's clock-to-output
  (218 ps, 240 ps with the typical-view derate), the 64-bit vector of tags that
  are live, in the request's slot and not being freed is formed during the read,
  and the tail tag from the macro or the bypass selects one bit of it.
* **Same-cycle link and release.** A tail tag freed in the cycle of the link is
  treated as closed, so the new tag becomes a head and the next pointer of a
  freed tag is never written.
* **Stale tail entries.** Release never writes the tail table, so an entry can
  name a tag that is free or now belongs to another slot. The live and slot
  checks make such an entry start a new chain, which is correct because every
  earlier tag of the slot has been freed. The tail table's single write port
  therefore serves allocation alone.

Beat state is cleared when a tag is allocated, so a stray beat before a reset can
never count for the tag's next owner.

Release rules
-------------

* A read beat is released only when its tag is the head of its chain and the beat
  is the next one of that tag. A beat that arrives in that state goes to the R
  output through the bypass register. A beat that arrives earlier is written to
  the data macros at row {tag, beat} and read out when its turn comes.
* Heads stream. Each beat leaves as soon as it is released, so the two beats of a
  piece may leave apart, and banks, pair taps and arbiter switch between
  transactions at any beat.
* When the last beat of a read tag leaves the bank, the tag is freed, a credit is
  returned to the front end and the tag's next, if any, becomes head. The next
  tag's beats may leave from the following cycle, or from the third cycle after it
  where the last beat left on arrival and the next tag's first beat had come back
  before that beat.
* A B is released when its write tag is the head of its chain. The tag is then
  freed in the same way.
* A bank sends an R beat or a B only with a credit for the top's 4-entry response
  buffer of that bank, and gets the credit back when the entry leaves.
* ``s_axi_rlast`` is set on the last beat of a tag whose final-piece flag is set.

Read splitting and writes
-------------------------

Writes of every legal length are forwarded unchanged under one write tag, and one
B is returned per AW. W beats pass straight through the spine and merge to
``m_axi_w`` in AW order, and the W gate admits beats only for accepted AWs.

Reads of one or two beats are forwarded as one piece. Longer reads are split by
the front end into pieces of at most two beats, which take their own tags in the
same bank and link in order in the same slot chain. The piece addresses and burst
types are given in the interface's section Reads. The quota counts upstream
transactions, and tag credits count pieces. A read of more pieces than its bank
has free tags forwards its later pieces as earlier ones are released, and its
channel waits meanwhile.

Exclusive accesses are not supported, because the tag replaces the ID that an
exclusive monitor matches on. ``AxLOCK`` is cleared on forwarded requests, so an
exclusive access gets the controller's plain response (OKAY).

Error outcomes
--------------

The design makes no AXI error response of its own and passes ``RRESP`` and
``BRESP`` through.

* A returned R beat or B whose tag is not live in its bank, or whose bank does
  not exist, is accepted, dropped and counted in ``STRAY_R`` or ``STRAY_B``. It
  changes no chain, beat state or credit.
* A ``LIMIT`` write with a 0 field, an unmapped address, a write to a read-only
  register, and a core register access while the APB side sees ``core_ready`` at
  0 are answered with PSLVERR and change nothing.

Resets
------

Each reset alone
~~~~~~~~~~~~~~~~

A core reset (``rst_n``) alone discards every open transaction. No response for
them reaches ``s_axi``, every ready and valid of both AXI ports is 0 while it is
applied, and the AXI neighbours must be reset with it (integration notes). The
limits and headroom return to their reset values, the stray counters to 0 and
``core_ready`` to 0. After release the front end sweeps the quota table (64 rows)
and each bank its tables (128 rows), writing every row, so that no unknown SRAM
value reaches control logic. ``s_axi_arready``, ``s_axi_awready`` and
``s_axi_wready`` stay 0 until every sweep has ended, which is at most 256 ``clk``
cycles after ``rst_n`` rises. The CPU pass-through bus has no reset and keeps
running.

An APB reset (``presetn``) alone returns the APB side of the handshake to idle.
The core keeps running with its limits and traffic. For the first 4 ``pclk``
cycles after ``presetn`` rises, a core register access may get PSLVERR while the
APB side's view of ``core_ready`` refills its synchronizer.

Both resets together return the whole design to its reset state. An APB access in
the first cycle after both end reads ``core_ready`` = 0 in ``STATUS``, and a core
register access gets PSLVERR, until the sweep has ended and the APB side has seen
``core_ready``.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must stay asserted long enough for its clock to step the reset through
every stage that it must clear. We count a synchronizer stage as one edge even
though the synchronizer is set asynchronously, so that the figure does not rest on
the cell.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - reset
     - stages to clear
     - minimum length
   * - ``rst_n``
     - reset synchronizer (2 ``clk`` edges), register stage per region (1),
       synchronous reset of the registers (1). The core's request synchronizer
       and acknowledge register reset within the same edges
     - 8 ``clk`` cycles, 7.27 ns, 1.45 ``pclk`` cycles
   * - ``presetn``
     - reset synchronizer (2 ``pclk`` edges), APB side's synchronous reset, which
       drops the request (1). The core sees the request fall through its 2-flop
       synchronizer and drops the acknowledge once any quota operation in flight
       has ended, within 5 ``clk`` cycles (4.5 ns), before the next ``pclk`` edge
     - 4 ``pclk`` cycles, 20 ns, 22 ``clk`` cycles

The stages need 4 ``clk`` and 3 ``pclk`` edges. We require twice the ``clk``
count and one more ``pclk`` cycle, because a reset asserted just after an edge
loses most of its first cycle, and the margin covers a register stage added
later. ``rst_n`` needs no ``pclk`` margin, because ``core_ready`` stays 0 for at least the
128-cycle sweep (116 ns, 23 ``pclk`` cycles), which the APB side's 2-flop
synchronizer always sees. After ``presetn`` is released the APB side's acknowledge
synchronizer starts from 0 and first samples the core's acknowledge two ``pclk``
edges later, when it is already low, so no stale acknowledge can end a new
transfer. The bench tests each reset at these lengths, alone and together.

Resets and the handshake
~~~~~~~~~~~~~~~~~~~~~~~~

An APB transfer to a core register takes one round of a four-phase handshake.
The APB side raises a level request with the address and write data in holding
registers, the core copies them in the first cycle it sees the request, performs
the operation and raises a level acknowledge with the read data held, and both
return to 0. A request that the core meets before its sweep has ended is not
performed: the core raises a refusal level instead of the acknowledge, and the APB
side ends the transfer with PSLVERR when it sees it. Only the request, acknowledge
and refusal registers are reset. The holding registers have no reset, and the APB
side takes the result only when it sees both the acknowledge and ``core_ready``, so
a reset on one side never hands the other side a cleared value. The result
registers are loaded only on the edge that raises the acknowledge, never by a
reset or a refusal, so they hold while the APB side may still take them on an
acknowledge that it saw before a core reset.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 34 34

   * - phase
     - req
     - ack
     - ``presetn`` alone, the core sees
     - ``rst_n`` alone, the APB side sees
   * - idle
     - 0
     - 0
     - nothing
     - ``core_ready`` fall. Later core accesses get PSLVERR until the sweep ends
   * - request
     - 1
     - 0
     - the request fall. The operation is performed once if the core had seen
       the request, else not at all
     - no acknowledge. The core refuses the request in its sweep, and the
       transfer ends as below
   * - acknowledged
     - 1
     - 1
     - the request fall, after the operation was performed. It drops the
       acknowledge
     - the acknowledge fall. If it had already seen the acknowledge with
       ``core_ready``, the transfer ended with the answer of that operation.
       Otherwise it ends as below
   * - return
     - 0
     - 1
     - the request fall as normal. It drops the acknowledge
     - the acknowledge fall. The transfer had already ended

A transfer that a core reset leaves waiting is not performed. The core meets its
request during the sweep and refuses it, and the transfer ends with PSLVERR, the
register keeping its value after the reset.

A write that ended with OKAY before the core reset took effect is undone by the
sweep. The bench therefore accepts, for a limit write that meets a core reset,
either OKAY with the written or the reset limit, or PSLVERR with the reset limit,
and no change to any other register. An APB transfer that meets an APB reset gets
no response, since the APB master is reset too.

Bank ports
----------

The bank is tested at its own ports as well as where it stands in the top, so its
port behaviour is given here cycle by cycle. Every pin is on ``clk``, ``rst_n``
included, which the top drives from a register, so the bank's reset is synchronous.
Cycle *k* is the clock period after edge *k*. An input is driven by a register of
the top and holds its value through a cycle, and an output is a register of the
bank, except ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 16 36 6 14 28

   * - group
     - pins
     - dir
     - after a reset edge
     - while not valid
   * - requests
     - ``ar_req_valid``, ``ar_req_id[10:0]``, ``ar_req_len``, ``ar_req_final``,
       ``aw_req_valid``, ``aw_req_id[10:0]``
     - in
     - ignored
     - payload ignored
   * - tags
     - ``ar_tag_valid``, ``ar_tag[5:0]``, ``aw_tag_valid``, ``aw_tag[5:0]``
     - out
     - 0
     - tag 0
   * - request credits
     - ``ar_credit``, ``aw_credit``
     - out
     - 0
     - one-cycle pulses
   * - returns
     - ``r_ret_valid``, ``r_ret_tag[5:0]``, ``r_ret_data[255:0]``,
       ``r_ret_resp[1:0]``, ``b_ret_valid``, ``b_ret_tag[5:0]``, ``b_ret_resp[1:0]``
     - in
     - ignored
     - payload ignored
   * - read responses
     - ``r_rsp_valid``, ``r_rsp_id[10:0]``, ``r_rsp_resp[1:0]``, ``r_rsp_last``
     - out
     - 0
     - payload holds
   * - read data
     - ``r_rsp_data[255:0]``
     - out
     - not reset
     - holds
   * - write responses
     - ``b_rsp_valid``, ``b_rsp_id[10:0]``, ``b_rsp_resp[1:0]``
     - out
     - 0
     - payload holds
   * - response credits
     - ``r_rsp_credit``, ``b_rsp_credit``
     - in
     - ignored
     - one-cycle pulses
   * - status
     - ``stray_r``, ``stray_b``, ``ready``
     - out
     - 0
     - one-cycle pulses; ``ready`` as below
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - not reset
     - inputs 0 in functional mode

``scan_out`` is tied to 0 in the RTL and carries the last flop of each chain once
the chains are stitched, so its value in functional mode is not specified.

Reset and sweep
~~~~~~~~~~~~~~~

* ``rst_n`` is sampled at each edge. From the first edge at which it is low, every
  output but ``r_rsp_data`` and ``scan_out`` has the value in the table and keeps
  it while ``rst_n`` stays low. In the cycle in which ``rst_n`` falls the outputs
  still show what the previous edge gave them, such as the stray pulse of a return
  two cycles earlier.
* One edge with ``rst_n`` low resets every register that needs it, so the bank's
  minimum reset length is one cycle. The top gives it at least the 8 cycles of its
  own port (section Minimum lengths).
* A reset discards every open tag. A request in the cycle in which ``rst_n`` falls
  takes no tag, a return in that cycle or in the cycle before gives no stray pulse,
  and a return for a discarded tag after the sweep is stray.
* After the last edge with ``rst_n`` low the bank writes 0 to every row of its tail
  and tag tables, one row a cycle. ``ready`` is 1 from the 128th edge at which
  ``rst_n`` is high until the next reset, that is 128 cycles after ``rst_n`` rises.
* While ``ready`` is 0, requests at the pins are ignored: they take no tag and change
  nothing. A return at the pins in such a cycle with ``rst_n`` at 1 changes nothing
  and is stray (section Returns). A response credit pulse in a cycle
  in which ``rst_n`` is low is ignored, and the bank holds four response credits
  of each kind after every reset, because the top's response buffers are reset at
  the same edges.
* ``r_rsp_data`` is not reset. It changes only at an edge after which
  ``r_rsp_valid`` is 1, or at the first edge of a reset, where it may take the data
  of a beat that was one cycle from the output.

Requests and tags
~~~~~~~~~~~~~~~~~

* A request at the pins in cycle *c* with ``ready`` at 1 takes a tag of its kind,
  shown in cycle *c* + 2 on the tag output (``ar_tag_valid`` at 1 with ``ar_tag``)
  for one cycle. The tag output is 0 in every other cycle, because the top merges
  the banks' tags with an OR.
* A tag is open from the cycle in which it is shown up to the cycle before its
  credit pulse. The request of cycle *c* takes the lowest-numbered tag that is not
  open in cycle *c* and not taken by the request of cycle *c* - 1. A tag whose
  credit pulse is in cycle *e* can therefore be taken again by the request of
  cycle *e*, and the first request after a reset takes tag 0.
* The top sends a request only with a credit. It holds 64 of each kind after a
  reset, spends one per request and gets one back with each credit pulse, so a
  request never finds every tag open. Such a request is outside this
  specification.
* Requests of one slot (ID[10:3]) form one chain in the order of their cycles,
  back-to-back requests included. ID[2:0] is returned with the responses but does
  not separate chains. At 8 banks a slot holds one ID.
* ``ar_req_len`` is 0 for a piece of one beat and 1 for two beats, and
  ``ar_req_final`` marks the last piece of an upstream read.
* ``ar_credit`` (``aw_credit``) is 1 for one cycle for each tag freed, in the
  cycle in which the tag's last response is on the output: beat 1 of a two-beat
  piece, beat 0 of a one-beat piece, or the B.

Returns
~~~~~~~

* A return at the pins in cycle *r* is accepted when ``ready`` is 1 in cycle *r*
  and its tag, in cycle *r* + 1, is open and still owes it: a read tag whose beats
  have not all arrived, or a write tag whose B has not arrived. The beats of one tag
  arrive in beat order.
* Every other return in a cycle with ``rst_n`` at 1 is stray. It is dropped and
  changes no tag, and ``stray_r`` (``stray_b``) is 1 for one cycle in cycle *r* + 2,
  unless ``rst_n`` is low at the edge that ends cycle *r* + 1. That covers a return
  while ``ready`` is 0, a tag that is not open in cycle *r* + 1 (not given since the
  reset, or with its credit pulse in cycle *r* + 1 or earlier), a beat beyond the
  length of its piece and a second B.

Responses
~~~~~~~~~

* A response is on the output for one cycle (``r_rsp_valid`` or ``b_rsp_valid``
  at 1), at most one of each kind a cycle. ``r_rsp_id`` and ``b_rsp_id`` give the
  request's ID, ``r_rsp_data``, ``r_rsp_resp`` and ``b_rsp_resp`` the returned
  values, and ``r_rsp_last`` is 1 on the last beat of a piece whose final flag was
  set.
* Responses of one chain leave in request order, and the beats of one tag in
  beat order. The order between chains is free. Waiting responses are picked round
  robin by tag number, one cycle ahead of their turn on the output. When a waiting
  response is picked for the output, the waiting response after it in its chain and
  the round robin's next pick compete for the following place, and such contests go
  to each side in turn. A chain's next response that loses waits for the round
  robin, and a round robin pick that loses keeps its place. A response that may
  leave on arrival takes turns with the waiting ones, and one that loses its turn
  waits for the round robin.
* The response before a response is beat 0 of its tag for beat 1, and for beat 0 or
  a B the last response of the request before it in its slot. A response that
  arrives at the pins in cycle *r* has its earliest cycle at *r* + 3, or one cycle
  after the response before it is on the output if that is later. If the response
  before it left on arrival, three cycles after it was at the pins, and this one
  had been at the pins before it, the earliest cycle is three cycles after that
  response is on the output instead. A response leaves no earlier than its earliest cycle, and
  exactly then when no other response of its kind whose earliest cycle has come is
  waiting and a response credit allows it.
* A response that may leave on arrival is one whose earliest cycle is *r* + 3. A
  waiting response whose earliest cycle is *x* - 1 is on the output by cycle *x*
  when the credits allow a response of its kind in cycles *x* - 1 and *x*, and the
  only other responses of its kind whose earliest cycle has come are ones that may
  leave on arrival, with earliest cycles of *x* - 1 or later.
* The top pulses ``r_rsp_credit`` once for each R beat that it took, when the
  beat leaves its buffer, and ``b_rsp_credit`` likewise for B. The R beats sent in
  cycles up to *x* since the reset number at most four plus the ``r_rsp_credit``
  pulses in cycles up to *x* - 3, and the same holds for B.
* The bank keeps sending while responses wait. In a cycle *x* in which the
  credits allow a response of a kind and a response of that kind waits whose
  earliest cycle by the rule above is *x* - 2 or before, a response of that kind is
  on the output.
* A waiting response is passed over in at most 260 cycles in which the credits
  allow a response of its kind, from its earliest cycle on. Ahead of it can leave
  at most 128 waiting responses (the one picked before its earliest cycle, one
  round robin pick of each of the other 63 tags, and the response after each of
  these in its chain) and 130 arrivals (one before each of those and before
  itself, and one in a cycle with no response picked), and in two cycles no
  response leaves.

Uncontended, a request at the pins in cycle *c* shows its tag in cycle *c* + 2 and
a return that finds the response before it gone leaves 3 cycles after it is at the
pins. These are the bank's edges 2 to 4 of the pipeline table. A chain whose
responses wait in the bank leaves one response a cycle, and so does a chain whose
responses come back in its order.

Where the top relies on the bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The tag output is 0 while not valid, for the OR of the tag taps.
* ``stray_r`` and ``stray_b`` are 0 from the first edge of a reset, when the tag tap
  and the stray counters are reset too.
* Four response credits after a reset, matching the top's empty buffers.
* ``ready`` rises only after the sweep, and the top's ``core_ready`` waits for it.

The RTL of the bank was read against this section and no case was found in which
it gives the top something other than what the top needs.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 26 24

   * - instance
     - macro
     - per
     - rows x bits
     - use
   * - data
     - ``fakeregfile_128x64``
     - bank, 4
     - {tag, beat} x 64
     - read reorder data, 256 bits across the four
   * - read tail, write tail
     - ``fakeregfile_128x64``
     - bank, 2
     - slot[7:1] x (2 x 32), masked
     - last tag per slot
   * - read tag, write tag
     - ``fakeregfile_64x64``
     - bank, 2
     - tag x 64
     - original ID, piece length, final-piece flag
   * - quota
     - ``fakeregfile_64x64``
     - top, 1
     - master x 64
     - read and write limits

That is 8 macros per bank and 65 in all at 8 banks. Every macro is used through a
wrapper (``otr_sram_128x64``, ``otr_sram_64x64``) and has two ports with a
registered read, valid in the cycle after the read enable. A read and a write of
one row in one cycle is never relied on, and the project's model returns unknown
data for that read. The kit's models of these macros have the wrong ports, so the
project uses its own. The macros have a typical timing view only, taken with a 10%
derate, so every figure that depends on them is an estimate.

Floorplan
---------

Bank
~~~~

The bank holds about 2,830 um\ :sup:`2` of cells after the scan swap and
2,154 um\ :sup:`2` of macros (six 8.36 x 33.6 um and two 8.36 x 28.0 um). At the
62% starting utilization, counted on the core with the macros, that needs
(2,830 + 2,154) / 0.62 = 8,040 um\ :sup:`2` of core. Its shape follows from the
top's outline, which must be 1.6 times as tall as it is wide. With a core of
*w* x *h* and 0.54 um die margins, the top is 2 (*w* + 1.08) + 82 um wide (the
spine and the top's margins) and 4 (*h* + 1.08) + 52 um tall (three channels, two
strips and the margins). Setting the height to 1.6 times the width at
*w* *h* = 8,040 gives *w* = 88.7 um and *h* = 90.6 um. The bank's core is drawn at
a height of 1.01 times its width, 89.2 x 90.2 um, which keeps it at 334 rows, the
height at which the row of macros along the north edge routes clean, and the die
is 90.3 x 91.3 um (8,240 um\ :sup:`2`). The top is then 1.59 times as tall as it is
wide.

* Every pin is on the spine edge, on M4 and M6, grouped by interface in the order
  of the spine taps, with the clock pin at the middle. The same order serves both
  orientations. About 630 signal pins fit in the 91 um edge at every second
  track of M4 (0.096 um) and M6 (0.128 um), about 1,650 places.
* The macros have every pin on one long edge on M4 and block M1 to M4. They
  stand as four facing pairs, each sharing one channel for pin escape and hold
  buffers that opens into the logic, and the escaping nets continue on M5 over
  the macros. The tail pair and the two data pairs form a row along the north
  edge, 70 um of the width and 33.6 um tall, with the data pairs nearest the
  spine edge. The 18 um left between the row and the pin edge holds the return
  and response registers. The tag pair stands in the south-west corner, with its
  channel opening north, so that the tag-chain logic lies between the tail and
  tag tables. Eight macros in one row would need 96 um of width.
* The tail and tag pairs' channels are 4.32 um wide and the data pairs' 6.48 um,
  because those carry the read data of two macros to the output registers. The
  congestion run that set these widths is in the run records.
* Layers M1 to M6. Supply on M1 and M2 rails and M5 and M6 straps, with pins on
  M6. The macros' M4 supply bars join the M5 straps.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - size
     - from
   * - width
     - 90.3 + 80 + 90.3 + 2 = 263 um
     - two bank columns, the spine and the margins
   * - height
     - 4 x 91.3 + 2 x 8 + 10 + 2 x 12 + 2 = 417 um
     - four banks, two channels of 8 um, the centre channel, two strips and the margins
   * - aspect
     - 417 / 263 = 1.59
     - the outline's limit is 1.5 to 1.7
   * - area
     - 109,700 um\ :sup:`2`
     - the limit is 110,000 um\ :sup:`2`

* Two bank columns of four banks, with plain channels of 8 um between banks (the
  limit is 10 um). West banks are placed R0 and east banks MY, so every bank's
  pin edge faces the spine. Pairs are numbered 0 to 3 from the north, and bank
  *b* sits in pair *b*/2, on the west side for even *b*.
* The spine holds the front end, quota table, AXI port registers and arbiter at
  its north end, the pair taps at each pair's latitude, the APB block at its
  centre and the merge and memory-side port registers at its south end.
* The north and south strips, 12 um tall, run the full width and hold the CPU
  stages over the bank columns, and the channels between the banks hold their
  repeaters. Their 800 scan flops per strip (0.36 um\ :sup:`2`
  each) fill about 14% of the strip's area over the columns, which leaves room
  for repeaters and pin wiring.
* Pin edges: upstream AXI on the north edge and memory side on the south edge,
  centred on the spine, on M5 at every second track (734 pins need about 71 um of
  the 80 um). CPU pins on M7 at every second track over their column (400 pins
  need 51 um of 90 um). APB, scan, clocks and resets on the west edge at
  mid-height, on M4 and M6.
* Layers: top signals M2 to M7, supply grid on M8 and M9. Banks stop at M6, so
  the CPU bus crosses each column on M7, 400 nets in about 1,400 tracks.

The spine's width is set by vertical routing. About 1,730 nets cross it between
pairs 0 and 1: the three 271-bit response buses of pairs 1 to 3 (813), the rising
``m_axi`` R and B (281), the falling W (291), the request payload (about 130) and
the requests, tags, credits, B responses and the APB path to the quota table.
Its vertical layers M3, M5 and M7 give 27.8 + 20.8 + 15.6 = 64.2 tracks per um,
of which we take 75% as usable after supply vias and blockages. For the crossing
nets to use at most 45% of the usable tracks, leaving the rest to the spine's own
logic, the width must be 1,730 / (0.45 x 0.75 x 64.2) = 80 um. A 60 um spine would
be at 60% before its own logic. If the first global route still shows spine
congestion, the four response buses become one shared bus with a 2:1 mux at each
pair tap, at the cost of one cycle of release latency.

The west-edge nets (about 280) reach the spine through the channel between pairs
1 and 2, on M2, M4 and M6, which give about 500 horizontal tracks at 8 um. If the
first global route shows that channel congested, it widens to the 10 um limit.

CPU pass-through wires
~~~~~~~~~~~~~~~~~~~~~~

Each bit of the two CPU buses passes exactly two flops on ``clk``, one in the strip at
each edge, at a fixed two cycles. Between them the bit crosses the die on M7 over its
bank column, about 390 um from strip to strip. No cell can stand over a bank, so the
only places for a repeater are the three channels between the banks. We cut each bit's
wire into hops with repeaters in those channels, so that the slew at the far end
of every hop stays well under the library's 320 ps limit at SS. The repeaters are plain
buffers, so the function, the pin order and the two-cycle latency do not change.
The wire drivers and repeaters are placed at drive 8 and taken to drive 4 once the
clock tree is built (section Power of the CPU bus, below).

Wire and driver figures
^^^^^^^^^^^^^^^^^^^^^^^

We take M7 from two sources. The kit's estimate for placement and routing gives
12.5 ohm/um and 0.147 fF/um. The extraction of the routed top gives 13.45 ohm/um, and a
capacitance between 0.083 and 0.263 fF/um over the 1,600 CPU wire halves (median
0.116). Most of it is coupling to the neighbouring bits and to the straps, which the
timer counts to ground. We design with the worst extracted figures.

.. list-table::
   :header-rows: 1

   * - cell at SS
     - output resistance
     - input capacitance
   * - INVx8, the wire driver beside the first flop
     - 818 ohm
     - 4.27 fF
   * - BUFx8, the repeater as placed
     - 840 ohm
     - 0.80 fF
   * - INVx4, the wire driver as built
     - 1,628 ohm
     - 2.17 fF
   * - BUFx4, the repeater as built
     - 1,623 ohm
     - 0.51 fF
   * - BUFx12
     - 577 ohm
     - 1.12 fF

The output resistance is the slope of the cell's 10 to 90% output slew against its
load, divided by ln 9, on the worse edge. The second flop's D pin takes 0.51 fF.

Slew of one hop
^^^^^^^^^^^^^^^

For a hop of length *L* with wire resistance *R* = *r* *L* and capacitance
*C* = *c* *L*, ending at an input of capacitance *C*\ :sub:`in`, the far-end slew is

    *S* = sqrt(*S*\ :sub:`drv`\ :sup:`2` + (*k* *R* (*C* + *C*\ :sub:`in`))\ :sup:`2`)

where *S*\ :sub:`drv` is the driver's table slew into the whole load. A distributed
line alone would give *k* near 0.9, but the sign-off timer reduces each net to a pi
model whose far capacitor holds nearly all of *C*, so the wire behaves as a lumped RC
(ln 9 = 2.2). We use *k* = 2.4, which the routed worst net fits: 2,589 ohm and 50.6 fF
over 192 um gave 331 ps at sign-off, and the formula gives 334 ps. The 5% derate is
applied to both *r* and *c*.

.. list-table::
   :header-rows: 1

   * - hop
     - BUFx4, worst extraction
     - BUFx8, worst extraction
     - BUFx12, worst extraction
     - BUFx8, kit estimate
   * - 75 um
     - 101 ps
     - 75 ps
     - 68 ps
     - 46 ps
   * - 100 um
     - 145 ps
     - 115 ps
     - 108 ps
     - 66 ps
   * - 125 um
     - 200 ps
     - 168 ps
     - 160 ps
     - 93 ps
   * - 150 um
     - 265 ps
     - 232 ps
     - 224 ps
     - 126 ps
   * - 192 um
     - 401 ps
     - 367 ps
     - 359 ps
     - 196 ps

The wire term grows with *L*\ :sup:`2` and dominates beyond about 80 um, so a
stronger driver gains little (BUFx12 is 8 ps better at 192 um), and the number of hops
is what matters. With the worst extraction and the derate, a BUFx8 reaches 305 ps
(320 ps less 5%) at 174 um and a BUFx4 at 164 um. We set the longest hop to 130 um,
where a BUFx4 gives 212 ps (180 ps at drive 8).
At 130 um the capacitance would have to reach 0.46 fF/um, 1.7 times the worst
extracted, before the limit is reached. The fast and typical corners have the same
limit and faster cells, so the slow corner sets the length, in both modes.

Repeater placement
^^^^^^^^^^^^^^^^^^

From the launching strip's edge, each hop goes to the farthest channel whose middle
lies within 130 um, and the last hop ends at the far strip's edge. A repeater in the
centre channel alone leaves two hops of about 193 um, and one in an outer channel
leaves a hop of 193 um as well, so every bit gets three repeaters, one in each channel.

.. list-table::
   :header-rows: 1

   * - outline
     - hops, from the launching strip
     - worst hop slew, worst extraction
   * - banks 96 x 84 um
     - 101, 94, 94 and 101 um
     - 126 ps
   * - banks 89 x 91 um
     - about 107, 100, 100 and 107 um
     - 137 ps at drive 8, 165 ps at drive 4

* The repeaters stand in the middle rows of each channel, under their bit's pin, in as
  many rows as the densest run of 32 pins needs plus three, as the stage flops do.
  They keep off the columns under the M9 straps, whose via stacks take the M7 tracks,
  and off the taps.
* The channels keep their rows over the bank columns, with taps, and their placement
  blockages there are soft, so that the fixed repeaters may stand in them.
* Each channel has an M8 supply pair along its middle over the repeater rows.
* The repeaters are fixed before global placement and marked dont_touch with each
  hop's net, so repair neither moves, resizes nor buffers them.
* The positions follow from the channels of the floorplan and the pins, which are
  found by name, so the same placement serves a new bank outline.

Power of the CPU bus
^^^^^^^^^^^^^^^^^^^^

The workload drives the CPU bus with the cluster's traffic, and at drive 8 its 800 wire
drivers and 2,400 repeaters drew 9.2 mW at TT, a fifth of the top's own power, 2.5 mW
of it inside the cells. A hop's slew is set mostly by its wire, and the path between
the two stages has about 390 ps of setup slack at SS, so drive 4 costs little that
matters: about 25 ps more slew on the longest hop and some 20 ps more delay a hop.
It halves each cell's internal energy, and the wire driver's smaller input takes load
off the first flop.

The cells are placed at drive 8, which sizes the rows of the strips and channels, and
are taken to drive 4 in place once the clock tree is built (``post_cts.tcl``). The tree
builder weighs the data paths, so the same change made before it gave other trees,
later by up to 35 ps at the strips, whose routed hold then took 1,527 and 1,786 hold
buffers in two runs. Run 10 of the run record *Top: clock schedule and hold repair*
gives the figures.

Power grid
~~~~~~~~~~

The top's grid runs from M1 and M2 rails through M5 straps to M8 and M9 straps, which
cross the whole die and join each bank's M6 supply pins through via stacks. Over the
spine, the strips and the channels, where no bank lies below, wide M8 and M9 straps are
added, and over each bank M8 straps tie the M9 straps together between the bank's pins.
The quota table has its own dense M5 straps. The top is fed from flip-chip bumps, each
rail's on a 50 um grid with 16 um pads.

.. list-table::
   :header-rows: 1
   :widths: 16 26 28 30

   * - layer
     - straps
     - where
     - joins
   * - M1, M2
     - 0.018 um rails
     - every row
     - M5
   * - M5
     - 0.12 um, each net every 10.8 um, and one pair more at the core's east edge and
       in each gap that the banks and the quota table cut in the pitch beside the spine
     - outside the banks
     - M8, by stacks of at most 4 x 4 cuts
   * - M8
     - 0.8 um, VDD and VSS side by side every 15 um
     - outside the banks, one pair in the middle of the centre channel
     - M5, M9
   * - M8
     - two pairs, up to 2 um wide, 1 um apart
     - each strip, full width
     - M5, M9
   * - M8
     - one pair, up to 2 um wide, 1 um apart
     - each plain channel, full width
     - M5, M9
   * - M8
     - 2 um, in each 4.2 um space between two of the bank's M6 pin pairs, VDD and VSS
       in turn (each net every 10.8 um)
     - over every bank
     - M9 only
   * - M9
     - 0.8 um, VDD and VSS side by side every 15 um
     - whole die
     - M8, the banks' M6 pins by 4 x 4 stacks
   * - M9
     - one 2 um pair, 1 um apart, in the middle of each space between two 0.8 um pairs
     - spine only
     - M8
   * - M5
     - 0.12 um, each net every 1.08 um
     - over the quota table
     - its M4 pins, and M8 by stacks of at most 4 x 4 cuts

The drop limit of 3% per rail is shared between the levels, because their drops add:
1.0% in the bank and 2.0% in the top. Sign-off judges the drop at the typical corner,
0.7 V, so the top's share is 14.0 mV per rail. The bank's share is measured with ideal
feeds at the crossings of the top's M9 straps with its M6 pins, so the top's M9 straps
keep their width, pitch and place over the banks (0.8 um, every 15 um). Strap widths
stay within the deck's limits: 2 um on M8 and M9, and 0.64 um on the M6 and M7 pads of
every stack (four cuts each way).

Currents
^^^^^^^^

We size the grid from the workload's power at the typical corner, with the quota table
at its estimate of 1.0 mW and each bank at its own run's 19.1 mW. Each rail then
carries 284 mA (199 mW), three quarters of it into the banks.

.. list-table::
   :header-rows: 1

   * - region
     - power
     - area
     - current density
   * - each bank
     - 19.1 mW
     - 8,140 um\ :sup:`2`
     - 3.4 A/mm\ :sup:`2`
   * - north strip
     - 7.8 mW
     - 3,600 um\ :sup:`2`
     - 3.1 A/mm\ :sup:`2`
   * - south strip
     - 6.6 mW
     - 3,640 um\ :sup:`2`
     - 2.6 A/mm\ :sup:`2`
   * - spine, without the quota table
     - 27.1 mW
     - 29,200 um\ :sup:`2`
     - 1.3 A/mm\ :sup:`2`
   * - channels beside the spine
     - 3.7 mW
     - 5,000 um\ :sup:`2`
     - 1.0 A/mm\ :sup:`2`
   * - quota table
     - 1.0 mW
     - 234 um\ :sup:`2`
     - 6.1 A/mm\ :sup:`2`

Each bump then carries about 7 mA. The resistances are the kit's as sign-off takes
them: 0.40 ohm a square on M7 to M9 (0.50 ohm/um for a 0.8 um strap, 0.20 ohm/um for
2 um), 0.46 on M5 (3.9 ohm/um at 0.12 um), and 6.3 to 11.8 ohm a cut on V4 to V8.

Straps
^^^^^^

* Over a bank, each 0.8 um M9 strap collects 15 um x 3.4 A/mm\ :sup:`2` = 50 uA per
  um of its length. Fed only where it meets M8 in the channels, about 91 um apart, its
  middle would drop J L\ :sup:`2` R / 8 = 50 uA/um x (91 um)\ :sup:`2` x 0.5 ohm/um / 8
  = 26 mV, twice the whole share, and only one strap in three of each net passes under
  a bump. The bank's M6 pins leave 4.2 um free every 5.4 um, so each space gets a 2 um
  M8 strap, the nets in turn. They meet no stack and need no M7 track, and they make
  the six M9 straps of each net over a bank one mesh of 0.40 x 10.8 / 2 = 2.2 ohm a
  square across it.
* A strip is 12 um tall, and its CPU stages fill the rows at both edges. An M5 strap
  carries the current of 10.8 um of strip, 33 uA per um of height at 3.1 A/mm\ :sup:`2`.
  From one M8 pair the edge rows were 6 um away, and the estimate showed 19 mV between
  the strip's middle and its top row. Two pairs per strip leave at most 3 um of M5 to
  any row. The space between the 0.8 um straps and 1.2 um from the banks gives them
  1.4 to 2 um. Along the strip the current is 37 uA per um, and between M9 straps 15 um
  apart a 1.7 um strap drops 37 uA/um x (15 um)\ :sup:`2` x 0.24 ohm/um / 8 = 0.25 mV,
  so their width serves the banks' current, which they carry to the straps under the
  bumps.
* The rows at the core's north and south edges still read the strips' largest drop,
  1.6 to 1.9% in the north strip against about 1.0% 3 um inside. A leaf clock buffer
  draws about 16 to 30 uW, several times a register, and one in the top row took the
  top's VDD drop to 2.25%. The tree's buffers are therefore moved 3 um in from both
  edges after the tree is built, which left 1.80% on either rail.
* Each plain channel gets one wide pair (1.3 to 2 um in an 8 um channel). The centre
  channel keeps its 0.8 um pair in the middle, and has no room for more.
* Over the spine, a 2 um pair in each 12.6 um space between the 0.8 um pairs gives each
  net 5 x 2 + 6 x 0.8 = 14.8 um of M9 in 80 um, 2.2 ohm a square against 7.5 for the
  0.8 um straps alone. These straps cross no bank and so add no stack. They also put
  more straps under each bump over the spine, and the bump feeds every strap of its net
  under its pad.
* The quota table's 1.4 mA enters through M4 bars 0.096 um wide (5 ohm/um). M5 straps
  every 1.08 um per net, twice as many as before, leave at most 0.54 um of bar to a via
  and double the stacks up to the M8 straps that cross the table. M6 straps across the
  table were tried: they block the stacks from M5 to M8, and stacks from M6 up to the
  spine's M9 straps clear the M8 straps from above the table, which left the table's
  VSS drop 6 mV worse at 1.0 mW. The spine's wide M9 straps and the bumps' extra feed
  points carry the rest.

* M5 carries each row's current to M8 from at most half a pitch (5.4 um) of M2 rail,
  whose 0.018 um rails have 46 ohm/um. Where the pattern ends or is cut, that fails:
  its 10.8 um pitch from 1.5 um inside the west edge runs out 9 um short of the east
  edge, and the straps that fall on the banks beside the spine and on the quota table
  are cut there. One more pair stands 1.5 um inside the east edge, and one in the middle
  of each gap wider than half the pitch beside the spine's edges and the table's sides
  (at 95.1, 139.3 and 167.7 um on the current outline). Without them the rows' ends and
  the clock gates and leaf buffers next to the macros read 16 to 18 mV.

Wide straps keep 1.6 um from the 0.8 um straps of the other net and 1.2 um from the
banks, because the grid generator drops or cuts back straps that come closer. Every
added stack down to M5 stands at an M5 strap's x, where the centre channel's M8 pair
already has one over each bank column, so the CPU buses lose no M7 track.

Bumps
^^^^^

With the VSS grid offset from the VDD grid by half a pitch on both axes, the VSS rows
lie 35 to 45 um from both strips, and the strip current of each rail must reach its
row along the bank columns' 0.8 um M9 straps. The grid alone then leaves the VSS drop
over the share. With the VSS bumps in the VDD rows, half a pitch along them (VDD and
VSS alternating every 25 um in rows 50 um apart, the same number of bumps), both rails
have a row over each strip once the rows sit on the strips: on the 417 um top, rows at
8.5 um plus multiples of 50 um from the south edge lie over the middle of both strips.
We also ask for the columns to be centred on the die, so that no edge is more than half
a pitch from a bump of each rail: on the 275 um die the VDD columns end 50 um from the
east edge, where the worst VDD point lies.

Estimate
^^^^^^^^

We estimate the drop with the same solver, resistances and feed points as sign-off, on
the routed top with the grid rebuilt. On the grid of the last sign-off run it reads
9.54% (VDD) and 5.63% (VSS), equal to sign-off's. The table is for the routed top of
that run (275 x 390 um). In the lines with VSS in the VDD rows, the rows stand as the
VDD rows do now, 18 um from the south strip and 8 um from the north one. Rows over both
strips on the 417 um top are to be measured there.

.. list-table::
   :header-rows: 1

   * - grid
     - quota table
     - banks
     - bumps
     - VDD
     - VSS
   * - last sign-off
     - 7.0 mW (Liberty and estimate)
     - not counted
     - as now
     - 9.54%
     - 5.63%
   * - last sign-off
     - 1.0 mW
     - 19.1 mW each
     - as now
     - 5.93%
     - 7.34%
   * - last sign-off
     - 1.0 mW
     - not counted
     - as now
     - 4.15%
     - 4.90%
   * - this grid
     - 7.0 mW (Liberty and estimate)
     - not counted
     - as now
     - 4.53%
     - 3.95%
   * - this grid
     - 1.0 mW
     - not counted
     - as now
     - 2.54%
     - 3.51%
   * - this grid
     - 1.0 mW
     - not counted
     - VSS in the VDD rows
     - 2.54%
     - 2.82%
   * - this grid
     - 1.0 mW
     - 19.1 mW each
     - as now
     - 3.31%
     - 4.67%
   * - this grid
     - 1.0 mW
     - 19.1 mW each
     - VSS in the VDD rows
     - 3.31%
     - 3.21%

The table was made on the earlier outline (275 x 390 um), before the bump rows were
put over the strips and before the M5 pairs at the pattern's ends and gaps. On the
current outline with both, sign-off reads 1.88% (VDD, north strip) and 1.85% (VSS,
south strip), within the share by about 1 mV (*Top: static drop at the ends of the M5
pattern* in the run records). With the quota table at
the Liberty's power as well as the estimate, the table is the worst point (32 mV on
VDD), so sign-off must read the table's Liberty without internal power, as it does at
the bank. These are estimates on the abstract SRAM models and the banks' own power
estimates.

Clock structure
~~~~~~~~~~~~~~~

The ``clk`` root enters on the west edge at mid-height, and its root buffer
stands beside the pin in the central channel. From there the tree's upper levels
run through the channel into the spine and branch to each pair's latitude and to
each strip. Each bank's ``clk`` pin sits at the middle of its pin edge, and the
top's tree is balanced to the bank's own insertion delay from its timing view
(about 140 ps at SS, the middle of its shortest and longest clock tree path), so
that the registers on both sides of a bank port see one clock. Timed flat on the
current layout, the banks' registers come 25 to 33 ps before the top's at SS (the
top's mean at 430 ps, the banks' at 397 to 405 ps) and 13 to 21 ps before them at
FF, and every bank port meets its budget in every placement. Flat timing counts the
top's port budgets from the mean of all registers, 259 ps at FF against the top's
268 ps, so it reads the top's input paths about 9 ps shorter of hold than the top's
own timing does (section Hold repair).

The tree's wires are sized from M5's resistance (about 19 ohm/mm, where the
platform estimates 51), with BUFx8 to BUFx16f branches and a BUFx24 root, and
a slew aim of 50 ps at SS that keeps the typical corner under the kit's 60 ps. The
two smaller sizes serve the clock schedule's leads, which are shorter than a
BUFx12f's delay.
SRAM clock pins hang on an ungated leaf of the register tree, never on the tree of
the hardened banks, which arrives about 200 ps early. ``pclk`` drives only the
APB block at the spine centre and its scan chain.

Scan chains are first stitched by location after global placement, then
reordered after the tree is built so that flops on one leaf follow each other,
and leaves under one buffer follow each other. A shift path between two leaves
carries the skew and derate of both branches below their common buffer, and
reordering cut those links from about 17,000 to 2,300. Taking the leaves in the
tree's order cut the hold buffers on shift paths from 568 to 89. Hold repair may
use the kit's HB delay cells, which take the place of about three buffers each.

Clock schedule
^^^^^^^^^^^^^^

The top's input budgets let data change at the mean clock arrival, and the
timer counts that launch from the early arrival at the mean while the capturing
register takes its late arrival. The two share no clock path that the timer could
give back, so 5% of derate each way on a tree of about 235 ps at FF asks some
24 ps of hold at every input register, before the 8 ps of uncertainty and the
register's hold time. In release 1.1 the input registers lay within 12 ps of the
mean at both corners, the CPU bus's north inputs 4 ps after it at FF, and the
inputs carried 2,907 of the top's 3,507 hold buffers (run record *Top: clock schedule and hold repair*).

The registers behind the data inputs are therefore built earlier than the rest
of the tree. A data input is one whose every register lies within two logic
cells of the port. The schedule sets a target on each group's clock pins, and
the tree builder builds it as skew.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 12 40

   * - group
     - registers
     - target at SS
     - port buffer
     - reason
   * - upstream AXI data inputs (``s_axi_*``, 440 ports)
     - 894
     - -20 ps
     - HB4
     - the registers stand in the spine's north end, behind a mux and some wire
   * - memory-side data inputs (``m_axi_*``, 280 ports)
     - 280
     - -20 ps
     - HB4
     - as above, at the south end
   * - CPU bus inputs (800 ports)
     - 800
     - -10 ps
     - HB4
     - the first stages stand in the strips, the tree's farthest sinks
   * - valid and ready inputs, all outputs, taps, the rest
     - the rest
     - common
     - as placed
     - a delay cell at a valid or ready input would cost setup on its long paths

A lead at the strips can only be had by delaying every other sink. A target of
-25 ps at every data input, the strips included, made the whole tree about 15 ps
later (its latest sink at 420 ps at SS, against 405 ps in release 1.1), which
costs hold at every input through the derate and adds clock power. The CPU bus
therefore gets just enough to come before the mean at FF. The port buffers of the data inputs are HB4 delay
cells, which cover most of the remaining hold in the one cell that every port has
anyway.

The lead moves setup slack from the input paths to the paths that leave the
input registers. An upstream input path starts with 472 ps at SS (909 ps less
the 410 ps budget and the uncertainty) and gives up the lead and the delay cell
(about 108 ps at SS), and the data inputs keep about 100 ps of setup slack or more at
SS (the upstream write data). The registers' own paths into the front end, the
merge and the return taps gain the lead. The worst setup paths of the top are the ready inputs into the clock
gates of the arbiter's input buffers, which the schedule does not move. They
are mended on the routed top, whose repair aims at 30 ps of setup, and sign-off
reads them at +38.5 ps (``s_axi_rready``).

The routed top holds the schedule to the windows of ``flow/otr_top/clock_schedule.txt``
(data input groups before the mean at SS and FF, inside the 45 ps that the
sign-off allows a port register; the other groups within 20 ps of it), by the
project's clock arrival check.

Hold repair
^^^^^^^^^^^

Hold is repaired at both corners after the tree, to 8 ps of slack beyond the
8 ps of uncertainty on the placement estimate. After global routing only misses
of over 30 ps are mended, and on the routed top, with extracted parasitics, every
end under 5 ps is mended to 5 ps. The estimates before routing put the clock at
the strips and the spine's ends later at FF than extraction does (by 17 ps on the
placement estimate and 36 ps on the global routes at a CPU input), so a repair
to the full margin there pads ends that meet hold once routed. The margin after
the tree is 3 ps over the 5 ps aim, because the routed top's own extraction reads
hold up to 0.7 ps better than sign-off does.

The aim is 5 ps at sign-off and in flat timing. Flat timing counts the port
budgets from the mean of all registers, the banks' included, about 9 ps before
the top's own mean at FF (section Clock structure), so it reads hold at the input
registers about 9 ps worse than the top's own timing. The repair on the routed
top therefore takes the minimum delay of the upstream, memory-side and CPU inputs
10 ps early, mends only the ends that then miss 5 ps, and keeps 30 ps of setup
while it does. On the current layout it found 35 such ends and mended 33 with 34
buffers. The other two are the AW skid registers behind the adder that forms bit
76 of its data from ``s_axi_awid``, where a delay cell after the adder would also
lengthen the setup path from the other ID bit. The top's own run reads its worst
hold, +7.0 ps, between two of its registers, and flat timing reads +5.3 ps at those
two AW skid registers.


Bank port budgets
-----------------

Every bank port is registered on both sides of the boundary, by a flop in the
bank and by a tap or port register in the top, so the path across a port is one
register-to-register path of one clock. Its 909 ps, less the 27 ps of setup
uncertainty, are split between the bank (inside) and the top (outside). One
split for each interface must hold in all eight placements, R0 and MY, at every
latitude of the spine.

The split is taken from the boundary paths that flat timing measured on the
routed levels of the previous outline (96 x 85 um banks), in all eight
placements, at SS in ``func``. For an input, the
outside is the latest arrival at the bank pin after the bank's mean clock
arrival at its registers, and the inside is what is left of the path to the
capturing register. For an output, the outside is the time from the pin to the
next edge at the top's register, counted to the bank's mean clock and less the
setup uncertainty. Each budget is the largest outside figure of its interface
plus 40 ps, rounded up to 10 ps. The 40 ps cover the spread that a new outline
and the balancing of the top's tree bring to the spine wires and to the top
registers' clock. The inside then keeps 882 ps less the budget, which the
largest inside figure must fit. The valid of each response interface gets its
own budget, since it passes the taps' arbitration, while its payload goes
straight to a register. The read response payload is taken from the flat run
on the new outline (0.320 ns outside, against 0.279 ns on the previous one),
whose response taps are clocked later than before.

Hold windows cover what the taps ask. Inputs arrive no earlier than 20 ps after
the mean, 15 ps inside the earliest measured arrival (35 ps at FF). The response
taps ask up to 43 ps of hold at the read response payload and 37 ps at the write
response payload (flat run on the new outline, at SS), so those outputs must
hold 70 ps past the mean clock and the valids 40 ps. In ``shift`` at FF the taps ask
up to 14 ps at the status, tag and credit outputs, which hold 20 ps.
In ``shift`` every port keeps 40% of the 10 ns period and the same hold windows,
and a bank scan pin that a top scan port drives directly is judged once, at the
top port.

.. list-table::
   :header-rows: 1
   :widths: 18 34 6 12 12 18

   * - interface
     - pins
     - dir
     - outside measured (ns)
     - inside measured (ns)
     - window in ``func`` (ns)
   * - requests, valid
     - ``ar_req_valid``, ``aw_req_valid``
     - in
     - 0.328
     - 0.329
     - 0.020 to 0.37
   * - requests, payload
     - ``ar_req_id``, ``ar_req_len``, ``ar_req_final``, ``aw_req_id``
     - in
     - 0.456
     - 0.304
     - 0.020 to 0.50
   * - tags
     - ``ar_tag``, ``ar_tag_valid``, ``aw_tag``, ``aw_tag_valid``
     - out
     - 0.350
     - 0.289
     - -0.020 to 0.39
   * - request credits
     - ``ar_credit``, ``aw_credit``
     - out
     - 0.268
     - 0.244
     - -0.020 to 0.31
   * - response credits
     - ``r_rsp_credit``, ``b_rsp_credit``
     - in
     - 0.516
     - 0.133
     - 0.020 to 0.56
   * - returns, valid
     - ``r_ret_valid``, ``b_ret_valid``
     - in
     - 0.473
     - 0.336
     - 0.020 to 0.52
   * - returns, payload
     - ``r_ret_tag``, ``r_ret_data``, ``r_ret_resp``, ``b_ret_tag``, ``b_ret_resp``
     - in
     - 0.461
     - 0.184
     - 0.020 to 0.50, 10 ps inside the rule
   * - read responses, valid
     - ``r_rsp_valid``
     - out
     - 0.609
     - 0.210
     - -0.040 to 0.65
   * - read responses, payload
     - ``r_rsp_id``, ``r_rsp_data``, ``r_rsp_resp``, ``r_rsp_last``
     - out
     - 0.320
     - 0.273
     - -0.070 to 0.36
   * - write responses, valid
     - ``b_rsp_valid``
     - out
     - 0.540
     - 0.225
     - -0.040 to 0.58
   * - write responses, payload
     - ``b_rsp_id``, ``b_rsp_resp``
     - out
     - 0.294
     - 0.260
     - -0.070 to 0.34
   * - status
     - ``stray_r``, ``stray_b``, ``ready``
     - out
     - 0.256
     - 0.439
     - -0.020 to 0.30
   * - reset
     - ``rst_n``
     - in
     - 0.400
     - 0.403
     - 0.020 to 0.44
   * - scan
     - ``scan_in``
     - in
     - 0.658
     - 0.120
     - 0.020 to 0.70
   * - scan
     - ``scan_out``
     - out
     - 0.586
     - 0.202
     - 0 to 0.63
   * - scan
     - ``scan_en``, ``scan_mode``
     - in
     - held by case analysis
     - 
     - 0.020 to 0.37

The windows are counted from the bank's mean clock arrival. For an input, the
window gives the earliest and the latest arrival. For an output, its end is the
share of the cycle that the outside takes and its start, where negative, the hold
time that the outside may ask past the mean edge. The bank's constraints set
these figures as input and output delays, and its sign-off configuration holds
them as the port budgets. Flat timing judges every bank pin of every placement
against them, setup and hold, in both modes at SS and FF.

The top's constraints carry no bank budget, so repair in the top sees only the
path's whole slack. A path out of a bank can therefore keep its slack and still
take more than its share outside, as the valids into the taps' clock gates can,
whose logic repair leaves alone once they meet timing. Flat timing is therefore the
check.
``flow/otr_top/bank_budgets.tcl`` measures every bank output of a routed top as flat
timing does and swaps the top's RVT cells on the worst paths of any output over its
budget to LVT in place, which keeps every footprint and pin. It is not part of the
flow. Release 1.2's layout needed it (commit 49ba134, where the final report's hook
sources it) for bank 3's ``b_rsp_valid``, and on the current layout it finds no
output over budget.

Verification
------------

The bench is written from this specification and the interface by someone other
than the RTL's author, around a SystemVerilog transaction model that predicts
every response and a controller model that answers in random order. Each run is
chosen by a plusarg, and every run checks per-ID order, data, IDs, ``RLAST``, the
forwarded fields at ``m_axi`` and the limits.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``+test=random``
     - random reads and writes of every length and burst type over all masters
       and banks
   * - ``+test=ordering``
     - back-to-back requests of one ID and of sibling slots (2\ *k*, 2\ *k* + 1)
       in one bank, same-ID accesses to overlapping addresses, whose AW and AR
       order per ID at ``m_axi`` is checked
   * - ``+test=quota``
     - limits including a limit 0 write, limits lowered below occupancy and
       raised during traffic, occupancy reads
   * - ``+test=apb_reset``
     - APB accesses during the sweep and in the first cycle after it, each reset
       asserted in each cycle of one handshake at minimum length
   * - ``+test=core_reset``
     - a core reset during traffic with the controller model reset too, then a
       stray R and a stray B to free tags and the stray counters, and strays
       offered through the sweep after a reset, each counted
   * - ``+test=reset_both``
     - both resets together at minimum length from a random state, and an access
       in the first cycle after
   * - ``+test=exclusive``
     - exclusive reads and writes answered OKAY, ``AxLOCK`` 0 at ``m_axi``
   * - ``+test=spaced``
     - the controller spaces the beats of two-beat reads, and the R beat rate is
       measured. Then one ID alone, one ID in each bank, and one ID's held chain in
       each bank, each releasing at least 0.98 R beats and B per cycle
   * - ``+test=bursts``
     - long reads of every burst type split into pieces, long writes forwarded
       whole
   * - ``+test=cpu_bus``
     - the pass-through bus delays every bit by exactly two cycles
   * - ``+test=workload``
     - sustained single-beat reads and writes over all masters and banks with
       every ready high. Prints ``bench_ar_per_cycle``, ``bench_aw_per_cycle``,
       ``bench_read_beats_per_cycle`` and ``bench_write_beats_per_cycle``, and gives
       the activity for power
   * - ``+test=latency``
     - uncontended requests and returns to each bank. Prints
       ``bench_request_latency_max_cycles`` and
       ``bench_release_latency_max_cycles``, and one line per bank

The workload passes when each rate figure is at least 0.98 over its measuring
window, and the latency run when both maxima are at most 7 cycles.

The bank also has a bench of its own, ``otr_bank_tb``, written from section Bank
ports. It judges the bank at sign-off (coverage, gate-level runs, mutants and the
bank's power) and checks every bank output in every cycle. Its workload run sends the
bank 0.125 requests of each kind per cycle, the share of one bank in the top's
workload. Its runs are listed in the *Bank testbench* notes beside it.

The bank's RTL carries assertions on the tag chains, the credit counters, the read
buffer and the write responses. They are checked in every cycle after the first
reset cycle, the bank's minimum reset, so they stay on through the bank bench's
one-cycle resets. None has fired in either bench.

The ordering protocol is model-checked in Murphi before the tag-chain RTL is
written, at the smallest size at which requests collide (a few IDs, two of them
in sibling slots of one bank, and a few tags). The message model covers AR, tag,
beat and release per ID, and treats any message that a state does not expect as
an error. The pipeline
model steps the bank cycle by cycle with its tables, pre-allocation, the tail
table by row with unknown data on a same-row read and write, the row bypass and
same-cycle link and release. Both check that a tag has one owner, that each beat
reaches its own ID, that per-ID order holds and that nothing deadlocks. Every
counterexample becomes a bench case.

Our own scripts cover what the sign-off command does not: scan shift through
every chain, a four-state simulation in which no control output is unknown after
reset, flat timing across both levels with extracted parasitics, and the targets
that the command does not measure.
