Popayan-OTR integration notes
=============================

Popayan-OTR is one hard block, ``otr_top``, on one memory port of the application
processor, and the chip has two instances. The system interconnect meets it at the
north edge and the memory controller at the south edge, and the CPU cluster's memory
port crosses the outline from north to south through it. Inside are eight hardened
bank partitions (``otr_bank``) in two columns around a spine, and 65 register-file
macros. The ports and registers are specified in the *Popayan-OTR interface*, and the
design in the *Popayan-OTR specification*.

The layout is being rebuilt now on a re-planned outline. The outline and the pin
places below are from the current layout, which has reached placement. The figures
that need a routed layout (clock arrivals, IR drop, slew) are from the last routed
top, of commit 35edad3, on the previous outline of 274.914 x 390.420 um, and will
change with the rebuild. Figures marked (est.) rest on the register files'
typical-only timing and power models and are estimates.

Outline
-------

The outline follows from the bank's abstract and the settings of the top's flow
(``flow/otr_top/geometry.tcl`` with ``flow/otr_top/config.mk``). The figures are from
the floorplan log of the current layout
(``build/otr_top/orfs/logs/asap7/otr_top/base/2_1_floorplan.log``) and the bank's
abstract that it places.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - current layout
     - from
   * - die
     - 261.036 x 417.420 um, origin at the lower left
     - floorplan log
   * - die area, height over width
     - 108,962 um\ :sup:`2`, 1.60
     - the die
   * - core
     - (0.972, 1.080) to (260.064, 416.340) um
     - floorplan log
   * - banks
     - 89.370 x 91.260 um each, four in each column, west R0 and east MY
     - bank abstract, ``geometry.tcl``
   * - spine
     - 80.166 um wide, x 90.522 to 170.688 um
     - floorplan log, ``geometry.tcl``
   * - channels between banks
     - 8.004 um, and 9.924 um at the centre (y 203.772 to 213.696 um)
     - floorplan log, ``geometry.tcl``
   * - strips at the north and south edges
     - 12 um
     - ``OTR_STRIP`` in ``config.mk``

The specification derives an outline of about 261 x 417 um, 1.6 times as tall as
it is wide (section Floorplan, Top), and the top's locked limits ask for a die of at
most 110,000 um\ :sup:`2` with a height over width of 1.5 to 1.7
(``signoff/otr_top.limits.toml``). The current outline meets both. The previous one,
274.914 x 390.420 um (1.42), met the area and not the aspect.

Pins
----

Every pin is placed by the top's pin script (``flow/otr_top/pins.tcl``) at the die
edge, 0.4 um deep. Within a group the pins are spread evenly over the free tracks of
their layers, in the dictionary order of their names. The places below are from the
pin placement of the current layout
(``build/otr_top/orfs/results/asap7/otr_top/base/3_2_place_iop.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 8 50

   * - interface
     - edge
     - layers
     - pins
     - place along the edge, current layout
   * - upstream AXI slave (``s_axi_``)
     - north
     - M5, M7
     - 734
     - x 91.548 to 169.644 um, over the spine
   * - memory-controller master (``m_axi_``)
     - south
     - M5, M7
     - 726
     - x 91.548 to 169.644 um, over the spine
   * - ``cpu_sb_in``, ``cpu_nb_out``
     - north
     - M7
     - 400 each
     - x 2.256 to 89.424 um and x 171.792 to 258.960 um, over the bank columns
   * - ``cpu_sb_out``, ``cpu_nb_in``
     - south
     - M7
     - 400 each
     - the same x as their northern partners
   * - APB slave (``apb_``)
     - west
     - M4, M6
     - 81
     - y 210.704 to 213.392 um
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - west
     - M4, M4, M6, M4
     - 4
     - y 210.588, 210.636, 210.640 and 210.684 um
   * - scan (``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``)
     - west
     - M4, M6
     - 194
     - y 204.108 to 210.540 um

The west pins all sit in the centre channel, between bank pairs 1 and 2, and their
nets reach the spine through it. A pin of the west edge takes M4 or M6 by its track,
so the layer of a single pin can change with the layout. Every input is timed as driven by a
``BUFx4_ASAP7_75t_R``, clocks included, and every output as loading 10 fF
(``constraints/otr_top.sdc``).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - clock
     - functional mode
     - shift mode
     - uncertainty and use
   * - ``clk``
     - 909 ps
     - 10 ns
     - setup 27 ps, hold 8 ps. Both AXI ports, the CPU pass-through bus, the core
   * - ``pclk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - setup 27 ps, hold 8 ps. APB port and the APB side of the register handshake

The ``clk`` tree starts at the pin on the west edge, with its root buffer (BUFx24)
beside the pin in the centre channel, and branches through the spine to each pair's
latitude and to each strip. The top's tree is balanced to each bank's own insertion
delay from its timing view, so the registers on both sides of a bank port see one
clock. ``pclk`` drives only the APB block at the centre of the spine and its scan
chain, and may have any phase and frequency relation to ``clk`` up to its 5 ns.

The port budgets count from the mean clock arrival at our registers. The chip's
clock tree must therefore take ``clk`` as a pin with the insertion delay below, so
that the neighbours' registers are clocked with ours. The figures are the clock
arrivals at the top's own registers in the fourth whole sign-off run (*Top: whole
sign-off runs*, section Fourth run), on the previous outline, with the extracted
parasitics and the driving cell above. The spread is the tree's own skew over those
registers.

.. list-table::
   :header-rows: 1
   :widths: 10 26 20 24 20

   * - corner
     - ``clk``, mean arrival
     - ``clk``, spread
     - ``pclk``, mean arrival
     - ``pclk``, spread
   * - SS
     - 355 ps
     - 26 ps (341 to 367)
     - 298 ps
     - 18 ps (287 to 305)
   * - TT
     - 273 ps
     - 23 ps (262 to 284)
     - 231 ps
     - 20 ps (220 to 240)
   * - FF
     - 227 ps
     - 26 ps (215 to 241)
     - 193 ps
     - 21 ps (183 to 203)

These count 22,876 registers on ``clk`` and 70 on ``pclk``, and no bank register. A
bank's ``clk`` pin is reached about 200 ps after the root at SS (*Top: clock tree and
routing*, section Clock tree), and the bank's own tree adds a mean of 157 ps with
18.9 ps of skew at SS (*Bank: whole sign-off of the routed bank*, section Timing).
Flat timing of both levels on the layout of commit a14ef7f found the banks' registers
clocked about 50 ps before the top's (``signoff/pending``, item ``flat_timing``), and
met setup and hold there.

The budget outside is the part of the cycle that the neighbour may take. An input
may arrive that long after the mean clock arrival, and an output leaves the
neighbour that long before the next edge. The minimum is 0 at both, so a neighbour
must hold each of our inputs until the mean arrival, and our outputs change no
earlier than that. In shift mode every budget is 40% of the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - interface
     - budget outside
     - clock
   * - upstream AXI (``s_axi_``)
     - 410 ps
     - ``clk``
   * - memory side (``m_axi_``)
     - 365 ps
     - ``clk``
   * - CPU pass-through bus (``cpu_``)
     - 455 ps
     - ``clk``
   * - APB (``apb_``)
     - 2.0 ns
     - ``pclk``
   * - scan chains 0 to 94, ``scan_en``, ``scan_mode``
     - 40% of the period
     - ``clk``
   * - scan chain 95
     - 40% of the period
     - ``pclk``

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer of their own, so the release may come at any time. Each clock must run
while its reset is low. The minimum lengths are derived in the specification
(section Resets, Minimum lengths).

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 50

   * - reset
     - clock
     - minimum length
     - effect
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles (7.27 ns)
     - discards every open transaction, holds every ready and valid of both AXI
       ports at 0, returns the limits, headroom and stray counters to their reset
       values
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles (20 ns)
     - returns the APB side of the register handshake to idle, and the core keeps
       running

``rst_n`` must also reset the interconnect's AXI interface to us and the memory
controller's AXI interface, because AXI treats ARESETn as common to both ends of an
interface. Tags issued before a core reset are reused after it, so a controller that
kept its open transactions would return their R beats and B on new ones. An R beat
or B for a tag that is not open is dropped and counted in ``STRAY_R`` or
``STRAY_B``, and a nonzero count points at the controller or at a reset that did not
reach it.

After ``rst_n`` rises, ``s_axi_arready``, ``s_axi_awready`` and ``s_axi_wready`` stay
0 for at most 256 ``clk`` cycles while the tables are swept. Software should read
``STATUS`` until ``core_ready`` is 1 before it programs the limits, because core
register accesses get PSLVERR until then. The CPU pass-through bus has no reset and
keeps running through both resets. ``scan_en`` and ``scan_mode`` are tied to 0 in
functional use.

Supply
------

The block has one supply, VDD and VSS. Its supply pins are its M9 straps, 0.8 um
wide, with VDD and VSS side by side every 15 um (VSS 1.6 um east of VDD), 18 of each
across the die from x = 10 um (``OTR_STRAP_*`` in ``config.mk``). The M8 straps cross
them at the same width and pitch, with one pair along the middle of the centre
channel (``flow/otr_top/pdn.tcl``).

The top's sign-off feeds the grid from flip-chip bumps, and the chip's bump map must
give at least this feed. The pattern is generated by ``scripts/power_sources.py`` for
the ``[power]`` section of ``signoff/otr_top.toml``, which still holds it for the
previous outline::

    python3 scripts/power_sources.py --die 274.914 390.42 --strap-offset 10 \
        --strap-pitch 15 --strap-width 0.8 --bump-pitch 50 --pad 16

For the current outline the same command with ``--die 261.036 417.42`` places the
same grid.

.. list-table::
   :header-rows: 1
   :widths: 10 26 16 18 18 12

   * - rail
     - bump grid
     - first bump (x, y)
     - bumps, previous outline
     - bumps, current outline
     - pad
   * - VDD
     - 50 um square
     - (25, 25) um
     - 40 (5 x 8)
     - 40 (5 x 8)
     - 16 um
   * - VSS
     - 50 um square, offset by half a pitch
     - (50, 50) um
     - 35 (5 x 7)
     - 32 (4 x 8)
     - 16 um

Each bump feeds the M9 strap of its net under its pad at three points, 5.333 um
apart along the strap. The last bump of a row or column stands at least a quarter
pitch inside the die edge.

The static IR drop limit is 3% per rail for the whole block, shared between the
levels because their drops add. The bank takes 1.0% and the top 2.0% (specification,
section Power grid). Our drop is computed from ideal sources at the bump points, at
TT and 0.70 V, so whatever drops ahead of the bumps belongs to the chip. The figures
below are from the previous layouts of both levels.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 22 34

   * - level
     - share
     - VDD, current
     - VSS, current
     - from
   * - bank
     - 1.0%
     - 0.92%, 6.47 mV (est.)
     - 0.94%, 6.6 mV (est.)
     - *Bank: static drop*, section Finer feed from the top, a west bank
   * - top
     - 2.0%
     - 9.54%, 66.7 mV (est.)
     - 5.63%, 39.4 mV (est.)
     - *Top: whole sign-off runs*, section Fourth run

The top's share is not met. The worst points are at the quota table, which is fed
only through its thin M5 macro straps, and on the previous outline the VSS bumps left
the north and south strips about 40 um from the nearest VSS bump. The fixes under study are M6 straps
over the quota table, a second set of M9 straps over the spine and a bump pattern
that reaches the strips for both rails, so the pattern above may change. The block
drew 52.2 mW at TT on the bench's sustained workload in that run's drop analysis
(est.).

Keep-outs
---------

The top routes its signals on M2 to M7 and its supply on M1, M2, M5, M8 and M9, and
the banks use M1 to M6 (``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER`` and the grid in
``flow/otr_top``). The CPU bus wires cross both bank columns on M7.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - layers
     - ours over the outline
     - chip
   * - M1 to M7
     - cells, signal routing, rails, M5 straps, the banks, the CPU bus wires and the
       via stacks from M9 to the banks' M6 supply pins
     - no routing and no placement
   * - M8
     - horizontal straps, 0.8 um pairs every 15 um
     - no routing
   * - M9
     - vertical straps, which are the supply pins, with the bumps on them
     - the bump connections. Chip wires only in the gaps between our strap pairs
       (12.6 um of every 15 um), clear of the bump pads, and never cutting or
       narrowing a strap

Our extraction sees no wire above our own, so chip wires on M9 over the outline need
a timing check of their own. We set no halo around the outline, and our cells
stand up to the core edge, 0.972 um inside the die in x and 1.080 um in y (floorplan
log). The
neighbours' wires should meet each pin on its own layer and track, and for the CPU
bus that means keeping the chip's M7 tracks at the pins' x free up to our edge.

CPU pass-through bus
--------------------

The CPU cluster's memory port crosses the outline as two buses of 400 bits. The
southbound bus enters at ``cpu_sb_in`` on the north edge and leaves at ``cpu_sb_out``
on the south edge, over the west bank column. The northbound bus enters at
``cpu_nb_in`` on the south edge and leaves at ``cpu_nb_out`` on the north edge, over
the east bank column. Bit *k* of a bus has the same x on both edges, so each bit
crosses straight.

Each bit passes two flops on ``clk``, one in the strip at each edge and nothing
between them but the wire and its repeater. A bit taken from ``cpu_sb_in[k]`` at
edge *t* is driven on ``cpu_sb_out[k]`` from edge *t* + 1 and taken by the receiver
at edge *t* + 2, and the northbound bus behaves the same way. The latency is fixed
at two cycles. The flops have no reset, and in shift mode they are scan flops and
the outputs carry scan data. Both ends must be on ``clk`` within the 455 ps budget.

The pin order is a hand-off view, ``doc/cpu_pin_order.csv``, with each pin's edge,
layer and centre. Bit 0 is the westmost of each bus. In the current layout the pins
are on M7, 0.192 um apart at about two thirds of the steps and 0.128 um apart at the
rest, and 3.3 to 3.4 um apart at the six places where they skip the M7 tracks under
the M9 straps, which the via stacks to the banks take. The top's pin script writes
the file at the floorplan, and the sign-off run and ``make handoff`` compare the
committed copy with the one just built. The cluster and the controller side must
place their own pins in the same order.

No cell can stand over a bank, so each bit's wire runs on M7 over its bank column
between the strips, about 195 um on each side of the centre channel on the current
outline (``geometry.tcl``). The first flop drives the wire through a drive-8 inverter
beside it, and one BUFx8 repeater per bit in the centre channel halves it
(``flow/otr_top/cpu_stages.tcl``). Every stage cell stands within 10 um of its pin.
In the fourth whole sign-off run, on the previous outline with halves of about
190 um, 14 pins of these wires were over the 320 ps slew limit at SS, at most 331 ps.
The next fix is a second repeater per bit in the outer channels between the banks,
which changes neither the pins nor the latency.

Duties of the neighbours
------------------------

Memory controller ordering
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each request leaves with a downstream ID of {bank, tag}, and a tag is never issued
again while a transaction under it is open. The controller may therefore answer in
any order and interleave the R beats of different tags at any beat.

What it must keep is the order of accesses of one direction to overlapping
addresses. Two same-ID accesses carry different tags, so AXI's per-ID rule no
longer orders them at the controller, and a read could pass an older read, or a
write an older write (case S1 of the *Popayan-OTR design review*). The controller
must perform such accesses in the order in which it accepted them on that channel,
whatever their IDs. We issue reads in arrival order and writes in arrival order.
Reads and writes to one address are not ordered against each other, as in AXI.

Controller responses
~~~~~~~~~~~~~~~~~~~~

``m_axi_rready`` and ``m_axi_bready`` are 1 whenever the core is out of reset. Each
read piece must get exactly its ``m_axi_arlen`` + 1 beats, because the banks count
the beats of their own pieces and ``m_axi_rlast`` is not read. A beat beyond the
length of a live piece is a controller fault with an undefined outcome.

Exclusives
~~~~~~~~~~

Exclusive accesses are not supported, because the tag replaces the ID that an
exclusive monitor matches on. ``m_axi_arlock`` and ``m_axi_awlock`` are always 0, so
an exclusive access gets the controller's plain OKAY, which AXI reads as exclusive
not supported. Exclusives to this memory must be resolved by the interconnect's
global monitor.

Burst splitting
~~~~~~~~~~~~~~~

Writes of every legal length are forwarded whole under one write tag, with one B
returned per AW. Reads of one or two beats are forwarded unchanged but for the ID
and ``AxLOCK``. Longer reads are
split into pieces of at most two beats, each under its own tag in the same bank, and
the pieces of one read leave one after another. The controller therefore sees
``m_axi_arlen`` of 0 or 1 only. INCR and FIXED reads keep their burst type, and a
WRAP read leaves as single-beat INCR pieces at the wrapped addresses. The piece
addresses are given in the interface, section Reads.

Write data and quota
~~~~~~~~~~~~~~~~~~~~

We accept W beats only for an accepted AW, which AXI allows, so the interconnect must
not make AW wait for W. A master at its limit holds its channel for one memory round
trip, because its request waits at the head of the channel and every later request
on that channel waits behind it. Limits should be set with that in mind, and a limit
of 0 is refused.

Hand-off
--------

``make handoff`` builds both levels to GDS (``make layout``) and copies the views
into ``build/handoff``. It fails if the CPU bus pin order just built differs from the
committed one.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - view
     - files, per level
     - contents
   * - GDS
     - ``otr_bank/final.gds``, ``otr_top/final.gds``
     - layout of each level, the top with the banks merged. The register-file
       macros are empty cells (``GDS_ALLOW_EMPTY`` in each level's flow
       settings), so the chip must bring their layout
   * - netlist
     - ``otr_bank/final.v``, ``otr_top/final.v``
     - routed Verilog of each level
   * - SPEF
     - ``otr_bank/final.spef``, ``otr_top/final.spef``
     - parasitics extracted by the flow from each level's routing
   * - LEF
     - ``otr_bank/otr_bank.lef``
     - abstract of the bank, pins and blockages, placeable R0 and MY
   * - Liberty
     - ``otr_bank/otr_bank_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views of the bank, each written in a session of its own (est.)
   * - SDC
     - ``otr_bank/otr_bank.sdc``, ``otr_top/otr_top.sdc``
     - constraints of each level, chosen by ``TIMING_MODE`` (``func`` or
       ``shift``). The top's constraints hold the port budgets above
   * - CPU bus pin order
     - ``otr_top/cpu_pin_order.csv``
     - each ``cpu_`` pin with its edge, layer and centre

The top's own abstract and timing view are not written yet, so the chip has the top's
pin places from its layout and, for the CPU bus, from the pin order. The top's SDC
takes the mean clock arrival from a procedure of the sign-off command
(``at_mean_arrival``), which a chip timing session must load before it reads the
file. Flat timing of both levels (``make flat-timing``) writes its reports to
``build/flat_timing``, and ``make handoff`` does not collect them.

Estimates
---------

The register files have a typical timing view only, taken with a 10% derate, and
their power is taken at 1.5 mW (128x64) and 1.0 mW (64x64) each. These figures rest
on them and are estimates:

* every slack figure at either level, flat timing included,
* the bank's Liberty views, whose arcs include the register-file paths,
* the block's power and the static IR drop of both levels.

The clock arrivals, pin places, bump pattern and the latencies in cycles do not rest
on them.
