Hand-off excerpts
=================

These are short excerpts of the reports that go with the hand-off views, each with the
command that builds the whole report. The views themselves are listed in the
*Popayan-OTR integration notes*, section Hand-off.

Bank abstract and its budgets
-----------------------------

``make handoff`` writes the bank's LEF and its Liberty at SS, TT and FF from the bank's
final database into ``build/handoff/otr_bank``. The port budgets are the windows of the
specification, section Bank port budgets: one window for each of the bank's 16
interface groups, counted from the bank's mean clock arrival, from -0.070 ns (the hold
that the top may ask past the mean edge at the response payloads) to 0.70 ns (the scan
inputs). The bank's constraints set them as input and output delays, and its sign-off
configuration holds them.

Flat timing checks that they hold in all eight placements. The run on the final
layout, ``build/flat_timing/summary.txt``, timed the routed top in ``build/otr_top``
with the routed bank in ``build/otr_bank``. Every bank passes in both modes at SS and
FF with no pin outside its window. The verdict lines for ``func`` at SS::

    mode   corner bank  mean_ns  setup_ns  hold_ns  pin_setup_ns  pin_hold_ns  judged  held  via_port  outside  budget
    func   slow      0   0.3450    0.0407   0.0348        0.1391       0.1035     623     2        16        0  PASS
    func   slow      1   0.3451    0.0407   0.0348        0.1244       0.1244     623     2        16        0  PASS
    func   slow      2   0.3459    0.0408   0.0348        0.1434       0.1143     623     2        16        0  PASS
    func   slow      3   0.3470    0.0408   0.0348        0.1305       0.1330     623     2        16        0  PASS
    func   slow      4   0.3537    0.0407   0.0348        0.1399       0.1032     623     2        16        0  PASS
    func   slow      5   0.3539    0.0407   0.0348        0.1240       0.1322     623     2        16        0  PASS
    func   slow      6   0.3599    0.0408   0.0348        0.1467       0.1166     623     2        16        0  PASS
    func   slow      7   0.3601    0.0408   0.0348        0.1361       0.1208     623     2        16        0  PASS

and the run's verdict::

    flat_timing: budget PASS, 0 bank pins outside their windows in func slow, func fast, shift slow, shift fast

The run timed the top of commit ef0cc7d (its layout rebuilt unchanged by commit
89157f4) with the bank of commit f225384. The earlier runs on the previous top layouts
(*Top: new outline, CPU repeaters, hold buffers and grid*) passed as well.

Built by::

    make handoff        # build/handoff/otr_bank/otr_bank.lef, otr_bank_{SS,TT,FF}.lib,
                        # and the same for otr_top in build/handoff/otr_top
    make flat-timing    # build/flat_timing/summary.txt

CPU pass-through bus pin order
------------------------------

``doc/cpu_pin_order.csv`` has one line for each of the 1,600 ``cpu_`` pins, with its
edge, layer and centre in um. Bit 0 is the westmost of each bus, and bit *k* has the
same x on both edges.

.. list-table::
   :header-rows: 1

   * - bus
     - north edge (y 417.220 um)
     - south edge (y 0.200 um)
     - x
   * - southbound
     - ``cpu_sb_in``
     - ``cpu_sb_out``
     - 2.256 to 89.488 um
   * - northbound
     - ``cpu_nb_out``
     - ``cpu_nb_in``
     - 171.792 to 259.024 um

Every pin is on M7, whose tracks are 0.064 um apart. Of the 399 steps between the pins
of one bus, 262 (southbound) or 260 (northbound) are 0.192 um, 131 or 133 are 0.128 um,
and six are 3.264 to 3.392 um, where the pins skip the M7 tracks under the M9 straps.
That is 0.219 um on average over the bus, and 0.171 um without the six skips. Each bit
passes one flop in the strip at each edge and is taken by the receiver two cycles after
it was taken from the input pin, which the bench's ``+test=cpu_bus`` run checks for
every bit.

Built by ``make otr_top``, whose pin script writes ``build/otr_top/cpu_pin_order.csv``
at the floorplan. ``make handoff`` copies it to ``build/handoff/otr_top`` and fails if
it differs from the committed copy.

Latency
-------

The bench's ``+test=latency`` run sends uncontended requests and returns to each bank
and prints the latency to each. From the top's whole sign-off run
(``build/signoff/otr_top/bench/run.test=latency,seed=12.log``)::

    bank 0 request_latency_cycles 6 release_latency_cycles 6
    bank 1 request_latency_cycles 6 release_latency_cycles 6
    bank 2 request_latency_cycles 6 release_latency_cycles 6
    bank 3 request_latency_cycles 6 release_latency_cycles 6
    bank 4 request_latency_cycles 6 release_latency_cycles 6
    bank 5 request_latency_cycles 6 release_latency_cycles 6
    bank 6 request_latency_cycles 6 release_latency_cycles 6
    bank 7 request_latency_cycles 6 release_latency_cycles 6
    FIGURE request_latency_max_cycles 6
    FIGURE release_latency_max_cycles 6

The limit is 7 cycles on both paths. The bank's whole sign-off run printed the same
lines (``build/signoff/otr_bank/bench/run.test=latency,seed=12.log``).

Built by ``make bench``, which writes the log to
``build/signoff/otr_top.bench/bench``.

Flat timing
-----------

From the same run as the budgets above (``build/flat_timing/summary.txt``), in ps.
Over all endpoints the worst slack was +39.9 ps for setup (``func`` at SS) and +2.7 ps
for hold (FF), both on paths of the top. Each figure below is the worst of the bank's
own registers and of the paths through its pins, and the last column but one gives the
pins alone at SS in ``func``. At SS the worst paths lie inside the bank and are the
same in every placement. The budget column covers both modes at both corners.

.. list-table::
   :header-rows: 1

   * - bank
     - ``func`` SS, setup / hold
     - ``func`` FF, setup / hold
     - ``shift`` SS, setup / hold
     - ``shift`` FF, setup / hold
     - pins, ``func`` SS
     - budget
   * - 0
     - +40.7 / +34.8
     - +291.6 / +14.2
     - +5,594 / +34.8
     - +5,746 / +14.2
     - +139.1 / +103.5
     - PASS
   * - 1
     - +40.7 / +34.8
     - +295.0 / +14.2
     - +5,579 / +34.8
     - +5,750 / +14.2
     - +124.4 / +124.4
     - PASS
   * - 2
     - +40.8 / +34.8
     - +319.1 / +14.2
     - +5,601 / +34.8
     - +5,774 / +14.2
     - +143.4 / +114.3
     - PASS
   * - 3
     - +40.8 / +34.8
     - +317.2 / +14.2
     - +5,605 / +34.8
     - +5,772 / +14.2
     - +130.5 / +133.0
     - PASS
   * - 4
     - +40.7 / +34.8
     - +335.9 / +14.2
     - +5,654 / +34.8
     - +5,802 / +14.2
     - +139.9 / +103.2
     - PASS
   * - 5
     - +40.7 / +34.8
     - +324.3 / +14.2
     - +5,618 / +34.8
     - +5,779 / +14.2
     - +124.0 / +132.2
     - PASS
   * - 6
     - +40.8 / +34.8
     - +309.2 / +14.2
     - +5,601 / +34.8
     - +5,764 / +14.2
     - +146.7 / +116.6
     - PASS
   * - 7
     - +40.8 / +34.8
     - +300.5 / +14.2
     - +5,591 / +34.8
     - +5,755 / +14.2
     - +136.1 / +120.8
     - PASS

Every slack here rests on the register files' typical-only timing views and is an
estimate.

Built by ``make flat-timing`` (about 25 minutes), which writes
``build/flat_timing/summary.txt``.
