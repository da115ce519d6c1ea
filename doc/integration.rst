Popayan-OTR integration notes
=============================

Popayan-OTR is one hard block, ``otr_top``, on one memory port of the application
processor, and the chip has two instances. The system interconnect meets it at the
north edge and the memory controller at the south edge, and the CPU cluster's memory
port crosses the outline from north to south through it. Inside are eight hardened
bank partitions (``otr_bank``) in two columns around a spine, and 65 register-file
macros. The ports and registers are specified in the *Popayan-OTR interface*, and the
design in the *Popayan-OTR specification*.

Every figure below names the run or file it comes from. The layout figures are from
the routed top in ``build/otr_top`` and the bank in ``build/otr_bank``. "The top's
whole run" is the whole sign-off run on that top (``build/signoff/otr_top``), "the
bank's whole run" the one on that bank (``build/signoff/otr_bank/report.json``), and
"flat timing" the run of both levels in ``build/flat_timing/summary.txt``. Figures
marked (est.) rest on the register files' typical-only timing and power models and are
estimates.

Outline
-------

The outline follows from the bank's abstract and the settings of the top's flow
(``flow/otr_top/geometry.tcl`` with ``flow/otr_top/config.mk``). The floorplan log is
``build/otr_top/orfs/logs/asap7/otr_top/base/2_1_floorplan.log``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - size
     - from
   * - die
     - 262.764 x 417.420 um, origin at the lower left
     - floorplan log
   * - die area, height over width
     - 109,683 um\ :sup:`2`, 1.59
     - the die
   * - core
     - (0.972, 1.080) to (261.792, 416.340) um
     - floorplan log
   * - banks
     - 90.288 x 91.260 um each, four in each column, west R0 and east MY
     - bank LEF, ``geometry.tcl``
   * - spine
     - 80.016 um wide, x 91.440 to 171.456 um
     - floorplan log, ``geometry.tcl``
   * - channels between banks
     - 8.004 um, and 9.924 um at the centre (y 203.772 to 213.696 um)
     - floorplan log, ``geometry.tcl``
   * - strips at the north and south edges
     - y 404.220 to 416.340 um and 1.080 to 13.248 um
     - ``OTR_STRIP`` in ``config.mk``, ``geometry.tcl``

The specification derives an outline of about 263 x 417 um, 1.59 times as tall as it is
wide (section Floorplan, Top), and the top's locked limits ask for a die of at most
110,000 um\ :sup:`2` with a height over width of 1.5 to 1.7
(``signoff/otr_top.limits.toml``). The outline meets both.

The bank is a hard macro of its own, with its register files in four facing pairs and
its pins on the spine edge (specification, section Floorplan, Bank). Each of its
interfaces has a port budget (specification, section Bank port budgets), and flat
timing judges every bank pin in all eight placements against them. No bank pin
reaches the chip.

Pins
----

Every pin is placed by the top's pin script (``flow/otr_top/pins.tcl``) at the die
edge, 0.4 um deep. Within a group the pins are spread evenly over the free tracks of
their layers, in the dictionary order of their names. The places below are from the
pin placement of the routed top
(``build/otr_top/orfs/results/asap7/otr_top/base/3_2_place_iop.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 8 50

   * - interface
     - edge
     - layers
     - pins
     - place along the edge
   * - upstream AXI slave (``s_axi_``)
     - north
     - M5, M7
     - 734
     - x 92.496 to 170.412 um, over the spine
   * - memory-controller master (``m_axi_``)
     - south
     - M5, M7
     - 726
     - x 92.496 to 170.412 um, over the spine
   * - ``cpu_sb_in``, ``cpu_nb_out``
     - north
     - M7
     - 400 each
     - x 2.256 to 90.320 um and x 172.560 to 260.688 um, over the bank columns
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
so the layer of a single pin can change with the layout. Every input is timed as
driven by a ``BUFx4_ASAP7_75t_R``, clocks included, and every output as loading 10 fF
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
delay from its timing view, so that the registers on both sides of a bank port see one
clock. ``pclk`` drives only the APB block at the centre of the spine and its scan
chain, and may have any phase and frequency relation to ``clk`` up to its 5 ns.

The port budgets count from the mean clock arrival at our registers. The chip's clock
tree must therefore take ``clk`` as a pin with the insertion delay below, so that the
neighbours' registers are clocked with ours. The figures are the clock arrivals at the
top's own registers in the top's whole run (``timing/<mode>/<corner>/sta.tsv``), with
the extracted parasitics and the driving cell above. The spread is the tree's own skew
over those registers, with the leads that the clock schedule gives the registers behind
the data inputs (specification, section Clock schedule).

.. list-table::
   :header-rows: 1
   :widths: 10 26 20 24 20

   * - corner
     - ``clk``, mean arrival
     - ``clk``, spread
     - ``pclk``, mean arrival
     - ``pclk``, spread
   * - SS
     - 437 ps
     - 43 ps (405 to 449)
     - 218 ps
     - 13 ps (210 to 223)
   * - TT
     - 334 ps
     - 38 ps (306 to 344)
     - 160 ps
     - 9 ps (153 to 162)
   * - FF
     - 275 ps
     - 39 ps (250 to 288)
     - 127 ps
     - 10 ps (121 to 131)

These count 22,877 registers on ``clk`` and 72 on ``pclk``, and no bank register.
Modes ``func`` and ``shift`` give the same arrivals.

The top's clock tree log (``4_1_cts.log`` beside the floorplan log, its CTS-0901
lines) gives the tree at SS with placement parasitics. ``clk`` reaches its sinks 281.5
to 467.2 ps after the pin, with at most 49.7 ps of slew at a register, and ``pclk``
226.7 to 236.7 ps after its pin, with at most 27.0 ps. The low end of the ``clk``
range is the banks' clock pins, which the tree reaches early by the banks' own
insertion delay. Inside the bank, the tree adds a mean of 143 ps at SS, 105 ps at TT
and 84 ps at FF, with 26 ps of spread at SS (the bank's whole run). The slew at the
clock pins at TT is at most 36.0 ps in the top's whole run and 36.2 ps in the bank's,
within the kit's 60 ps. Flat timing found the banks' registers clocked 25 to 33 ps before the
top's at SS (397 to 405 ps against 430 ps) and 13 to 21 ps before at FF (248 to 256 ps
against 268 ps), and met setup and hold in both modes.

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
or B that arrives while its bank has no request in flight, between acceptance at
``s_axi`` and the last response there, is dropped and counted in ``STRAY_R`` or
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

The block has one supply, VDD and VSS. Its supply pins are its M9 straps, which run
the height of the core (y 1.07 to 416.35 um). There are 22 of each net, read from the
routed DEF (``build/otr_top/final.def``):

* 17 pairs of 0.8 um across the die, VDD and VSS side by side every 15 um from
  x = 10 um, VSS 1.6 um east of VDD (``OTR_STRAP_*`` in ``config.mk``),
* 5 pairs of 2 um over the spine, one in the middle of each space between the narrow
  pairs, VDD at x = 91.8 to 151.8 um and VSS 3 um east of it.

Under them, M8 straps tie the M9 straps together: 0.8 um pairs every 15 um outside the
banks, wide pairs along each strip and channel, and 2 um straps over each bank between
its M6 supply pins (``flow/otr_top/pdn.tcl``, specification section Power grid).

Supply points
~~~~~~~~~~~~~

The top's sign-off feeds the grid from flip-chip bumps, and the chip's bump map must
give at least this feed. The bumps stand in rows, with VDD and VSS in turn along each
row (``[power]`` in ``signoff/otr_top.toml``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - pattern
   * - rows
     - 9, at y = 8.5 um and every 50 um up to 408.5 um
   * - bumps in a row
     - 10, 25 um apart, VDD first from the west, so each rail every 50 um
   * - first bump
     - VDD at (18.045, 8.5) um, VSS at (43.045, 8.5) um
   * - bumps per rail
     - 45
   * - pad
     - 16 um
   * - place on the die
     - each row centred, 18.045 um from the west edge to its first VDD bump and from
       the east edge to its last VSS bump

Each bump feeds every M9 strap of its net under its pad at three points, 5.333 um apart
along the strap, which gives 162 VDD and 189 VSS feed points on the routed top. The
points are generated from the routed DEF by::

    python3 scripts/power_sources.py --def build/otr_top/final.def --bump-pitch 50 \
        --pad 16 --origin 18.045 8.5 --along-rows

The rows at 8.5 um and 408.5 um lie over the middle of the south and north strips. The
strips hold the CPU stages in dense rows, and after the quota table and the banks they
carry the highest current density of the block (3.1 and 2.6 A/mm\ :sup:`2`,
specification, section Power grid, Currents). In the previous pattern each rail stood
on its own 50 um grid, with VSS offset from VDD by half a pitch on both axes. That
left the strips 35 to 45 um from the nearest VSS bump, and their current had to reach
a VSS row along the bank columns' 0.8 um M9 straps. With that pattern no change to the
grid alone brought the VSS drop within the top's share (specification, section Power
grid, Bumps). With VSS in the VDD rows each rail keeps its 50 um pitch, and both rails
have a row over each strip. A bump map with a coarser pitch or with rows off the
strips needs a new drop analysis of the top before it is used.

At the specification's estimate of 199 mW for the block at TT, 284 mA per rail
(section Power grid, Currents), each bump carries about 6.3 mA (est.).

IR-drop share
~~~~~~~~~~~~~

The static IR drop limit is 3% per rail for the whole block, divided between the
levels because their drops add. The bank takes 1.0% and the top 2.0%, 14.0 mV per rail
at TT and 0.70 V (specification, section Power grid). Our drop is computed from ideal
sources at the feed points above, so whatever drops ahead of the bumps belongs to the
chip. The top's sign-off counts the quota table at 1.0 mW and each bank at the
19.09 mW of the bank's whole run, as the power check of the top's whole run notes.

.. list-table::
   :header-rows: 1
   :widths: 10 10 24 24 32

   * - level
     - share
     - VDD
     - VSS
     - from
   * - bank
     - 1.0%
     - 0.44%, 3.1 mV (est.)
     - 0.58%, 4.06 mV (est.)
     - the bank's whole run
   * - top
     - 2.0%
     - 1.88%, 13.1 mV (est.)
     - 1.85%, 13.0 mV (est.)
     - the top's IR run on the layout of commit ef0cc7d (``ir/VDD.log``, ``ir/VSS.log``)

Both shares are met, the top's by about 1 mV. The top's worst points are in the
strips, the VDD one in the north strip at (51.7, 414.5) um, between the VDD bumps at
18 and 68 um, and the VSS one in the south strip at (213.4, 2.2) um. The grid before
the M5 pairs at the pattern's ends and beside the macros read 2.33% and 2.31% at the
strips' east ends (*Top: static drop at the ends of the M5 pattern*), and the one
before that 9.54% and 5.63% at the quota table (*Top: whole sign-off runs*, section
Fourth run). If the chip's bump map gives less feed than the pattern above, in
particular over the strips, the top's drop grows past its share.

The bank drew 19.1 mW at TT on the bench's sustained workload (the bank's whole run,
est.). In the top's whole run the top's own cells drew 44.5 mW at TT on the same
workload, the sum over ``power/instances.tsv`` (est.). Sign-off adds the quota table's
1.0 mW and each bank's 19.09 mW to that, about 198 mW for the block, which agrees with
the specification's 199 mW.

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
     - horizontal straps, 0.8 um pairs every 15 um, wide pairs along the strips and
       channels, 2 um straps every 5.4 um over the banks
     - no routing
   * - M9
     - vertical straps, which are the supply pins, with the bumps on them
     - the bump connections. Chip wires only in the gaps between our straps (12.6 um
       between two narrow pairs, 3.8 um on each side of a wide pair over the spine),
       clear of the bump pads, and never cutting or narrowing a strap

Our extraction sees no wire above our own, so chip wires on M9 over the outline need
a timing check of their own. We set no halo around the outline, and our cells stand up
to the core edge, 0.972 um inside the die in x and 1.080 um in y (floorplan log). The
neighbours' wires should meet each pin on its own layer and track, and for the CPU bus
that means keeping the chip's M7 tracks at the pins' x free up to our edge.

CPU pass-through bus
--------------------

The CPU cluster's memory port crosses the outline as two buses of 400 bits. The
southbound bus enters at ``cpu_sb_in`` on the north edge and leaves at ``cpu_sb_out``
on the south edge, over the west bank column. The northbound bus enters at
``cpu_nb_in`` on the south edge and leaves at ``cpu_nb_out`` on the north edge, over
the east bank column. Bit *k* of a bus has the same x on both edges, so each bit
crosses straight.

Each bit passes two flops on ``clk``, one in the strip at each edge, and between them
only the wire and its repeaters. A bit taken from ``cpu_sb_in[k]`` at edge *t* is
driven on ``cpu_sb_out[k]`` from edge *t* + 1 and taken by the receiver at edge
*t* + 2, and the northbound bus behaves the same way. The latency is fixed at two
cycles, which the bench's ``+test=cpu_bus`` run checks for every bit. The flops have
no reset, and in shift mode they are scan flops and the outputs carry scan data. Both
ends must be on ``clk`` within the 455 ps budget.

The pin order is a hand-off view, ``doc/cpu_pin_order.csv``, with each pin's edge,
layer and centre. Bit 0 is the westmost of each bus, and every pin is on M7. The pins
stand 0.128 um (two M7 tracks) or 0.192 um (three) apart, 0.171 um on average between
the skips, and 3.26 to 3.39 um apart at the six places in each column where they skip
the M7 tracks under the M9 straps, which the via stacks to the banks take. The top's
pin script writes the file at the floorplan, and the sign-off run and ``make handoff``
compare the committed copy with the one just built. The cluster and the controller
side must place their own pins in the same order.

No cell can stand over a bank, so each bit's wire runs on M7 over its bank column,
about 390 um from strip to strip. The first flop drives it through a drive-4 inverter
beside it, and a BUFx4 repeater per bit stands in each of the three channels between
the banks, under the bit's pin (``flow/otr_top/cpu_stages.tcl``, which places them at
drive 8, and ``post_cts.tcl``, which takes them to drive 4). The log of the
tap-cell step (``2_3_floorplan_tapcell.log``) places them in the channels from y =
304.956, 203.772 and 104.508 um, 4,800 cells in all with the flops and wire drivers.
The hops are about 107, 100, 100 and 107 um, with a worst slew of 165 ps at SS by the
specification's estimate with the worst extraction (section CPU pass-through wires,
Repeater placement), against the library's 320 ps. The repeaters change neither the
pins nor the latency. In the top's whole run no pin had more than 183.6 ps of slew at SS
(``timing/func/SS/max_slew.rpt``), so every CPU wire meets the limit.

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

``m_axi_rready`` and ``m_axi_bready`` are 0 while ``rst_n`` is low, and 1 from at
most 5 ``clk`` cycles after it rises, through the sweep. Each read piece must get
exactly its ``m_axi_arlen`` + 1 beats, because the banks count the beats of their
own pieces and ``m_axi_rlast`` is not read. A beat beyond the length of a live piece
is a controller fault with an undefined outcome.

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
and ``AxLOCK``. Longer reads are split into pieces of at most two beats, each under
its own tag in the same bank, and the pieces of one read leave one after another. The
controller therefore sees ``m_axi_arlen`` of 0 or 1 only. INCR and FIXED reads keep
their burst type, and a WRAP read leaves as single-beat INCR pieces at the wrapped
addresses. The piece addresses are given in the interface, section Reads.

Write data and quota
~~~~~~~~~~~~~~~~~~~~

We accept W beats only for an accepted AW, which AXI allows, so the interconnect must
not make AW wait for W. A master at its limit holds its channel for one memory round
trip, because its request waits at the head of the channel and every later request
on that channel waits behind it. Limits should be set with that in mind, and a limit
of 0 is refused.

Hand-off
--------

``make handoff`` builds both levels to GDS (``make layout``), writes each level's
timing views and the constraints of each mode, and copies the views into
``build/handoff/otr_bank`` and ``build/handoff/otr_top``. Every view comes from the
level's final database (``VIEW_STAGE`` = ``6_final`` in both levels' flow settings),
and the timing views are written with its extracted parasitics. The target fails if the
CPU bus pin order just built differs from the committed one.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - view
     - files, per level
     - contents
   * - GDS
     - ``final.gds``
     - layout of each level, the top with the banks merged. The register-file
       macros are empty cells (``GDS_ALLOW_EMPTY`` in each level's flow
       settings), so the chip must bring their layout
   * - netlist
     - ``final.v``
     - routed Verilog of each level
   * - SPEF
     - ``final.spef``
     - parasitics extracted from each level's routing. One set of RC rules serves
       every corner, so one file serves SS, TT and FF
   * - LEF
     - ``otr_bank.lef``, ``otr_top.lef``
     - abstract of each level, pins and blockages. The bank is placeable R0 and MY
   * - Liberty
     - ``otr_bank_SS.lib``, ``_TT.lib``, ``_FF.lib``, and the same for
       ``otr_top``
     - timing views at each corner, each written in a session of its own (est.)
   * - SDC
     - ``otr_bank_func.sdc``, ``otr_bank_shift.sdc``, and the same for ``otr_top``
     - constraints of each mode as the timer reads them on the final database,
       written flat. The top's hold the port budgets above
   * - CPU bus pin order
     - ``otr_top/cpu_pin_order.csv``
     - each ``cpu_`` pin with its edge, layer and centre

The mode constraints are written out by the timer, so a chip timing session reads them
without the sign-off command's procedures. Each budget that counts from the mean clock
arrival refers to the clock pin of one of our registers (``-reference_pin``). Flat
timing of both levels (``make flat-timing``) writes its reports to
``build/flat_timing``, and ``make handoff`` does not collect them. Excerpts of the
hand-off reports, with the commands that build them, are in *Hand-off excerpts*.

Estimates
---------

The register files have a typical timing view only, taken with a 10% derate, and
their power is taken at 1.5 mW (128x64) and 1.0 mW (64x64) each. These figures rest
on them and are estimates:

* every slack figure at either level, flat timing included,
* the Liberty views of both levels, whose arcs include the register-file paths,
* the block's power, the current per bump and the static IR drop of both levels.

The clock arrivals, pin places, bump pattern and the latencies in cycles do not rest
on them.
