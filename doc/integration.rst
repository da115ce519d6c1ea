Popayan-OTR integration notes
=============================

Popayan-OTR sits between the system interconnect (north) and the memory controller
(south) on one memory port, and the CPU cluster's memory port crosses its outline
from north to south. These notes give what its neighbours must do and what we hand
off. The ports and registers are specified in the *Popayan-OTR interface*.

Clocks and resets
-----------------

``clk`` (909 ps) is the clock of both AXI ports and of the CPU pass-through bus.
``pclk`` (5 ns) is the APB clock and may have any phase and frequency relation to
``clk`` up to that rate. The port budgets, counted from the mean clock arrival, are:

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

``rst_n`` must also reset the interconnect's AXI interface to us and the memory
controller's AXI interface, since AXI treats ARESETn as common to both ends of an
interface. A core reset discards every open transaction, and tags issued before it
are reused after it. ``presetn`` resets the APB bus. Both resets are asserted
asynchronously, must be held for the minimum lengths in the specification's
section Resets, and need their clock running while asserted. After a core reset,
software should read ``STATUS`` until ``core_ready`` is 1 before it programs the
limits, because core register accesses are answered with PSLVERR until then.
``scan_en`` and ``scan_mode`` are tied to 0 in functional use.

Duties of the neighbours
------------------------

* **Memory controller ordering.** Each access leaves with its own tag, so two
  same-ID accesses carry different downstream IDs. The controller must perform
  accesses of one direction to overlapping addresses in the order in which it
  accepted them on that channel, whatever their IDs. We issue them in arrival
  order. Reads and writes to one address are not ordered against each other,
  as in AXI.
* **Controller responses.** ``m_axi_rready`` and ``m_axi_bready`` are 1 whenever the
  core is out of reset, and responses may come in any order. An R beat or B for a
  tag that is not open is dropped and counted in ``STRAY_R`` or ``STRAY_B``, so a
  nonzero count points at the controller or at a reset that did not reach it.
* **Exclusives.** Exclusive accesses are not supported, because the tag replaces
  the ID that an exclusive monitor matches on. ``AxLOCK`` is 0 downstream and an
  exclusive access gets the controller's OKAY, which AXI reads as not supported.
  Exclusives to this memory must be resolved by the interconnect's global
  monitor.
* **Write data.** We accept W beats only for an accepted AW, which AXI allows, so
  the interconnect must not make AW wait for W.
* **Quota.** A master at its limit holds its channel for one memory round trip:
  its request waits at the head of the channel, and every later request on that
  channel waits behind it until one of that master's transactions completes.
  Limits should be set with that in mind. A limit of 0 is refused.

Hand-off
--------

We hand off these views, with every figure that depends on the abstract SRAM models
marked as an estimate. ``make handoff`` collects them in ``build/handoff``. The top's
own abstract and timing views are not written yet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - bank and top layout, the top with the banks merged
   * - LEF
     - abstract of the bank, pins and blockages, placeable R0 and MY
   * - Liberty
     - timing views of the bank at SS, TT and FF, each written in a session of
       its own
   * - netlist
     - routed Verilog of each level
   * - SPEF
     - parasitics extracted by the flow from each level's routing
   * - SDC
     - constraints of each level by mode (``func`` and ``shift``), with the
       port budgets above
   * - bank budgets
     - one set of bank port budgets that holds in all eight placements
   * - CPU bus pin order
     - each ``cpu_`` pin with its edge, layer and position, in
       ``doc/cpu_pin_order.csv``; the top's pin script writes it at the floorplan,
       and the sign-off run compares the committed copy with the one just built
   * - reports
     - latency measured by the bench to each bank, flat timing across both
       levels

The CPU pass-through bus keeps a straight line per bit. ``cpu_sb_in[k]`` on the
north edge and ``cpu_sb_out[k]`` on the south edge are at the same x, over the
west bank column, and ``cpu_nb_in[k]`` on the south edge and ``cpu_nb_out[k]`` on
the north edge are at the same x, over the east bank column. The cluster and the
controller side must place their own pins in the same order. The bus takes
exactly two ``clk`` cycles from input to output and has no reset.
