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
    func   slow      0   0.3304    0.0408   0.0348        0.1166       0.1119     623     2        16        0  PASS
    func   slow      1   0.3290    0.0408   0.0348        0.1012       0.1355     623     2        16        0  PASS
    func   slow      2   0.3323    0.0408   0.0348        0.1416       0.1188     623     2        16        0  PASS
    func   slow      3   0.3311    0.0408   0.0348        0.0921       0.1320     623     2        16        0  PASS
    func   slow      4   0.3336    0.0408   0.0348        0.0961       0.1148     623     2        16        0  PASS
    func   slow      5   0.3338    0.0408   0.0348        0.1132       0.1222     623     2        16        0  PASS
    func   slow      6   0.3324    0.0408   0.0348        0.1151       0.1222     623     2        16        0  PASS
    func   slow      7   0.3312    0.0408   0.0348        0.1068       0.1300     623     2        16        0  PASS

and the run's verdict::

    flat_timing: budget PASS, 0 bank pins outside their windows in func slow, func fast, shift slow, shift fast

The smallest margin is at ``r_rsp_valid`` of bank 4 in ``func`` at SS, whose outside
took 0.6498 ns of a window that ends at 0.65 ns. Next come the status and credit
outputs at FF, where the top asks up to 12.5 ps of hold past the mean (``stray_b`` of
bank 2) against the 20 ps they hold, and ``r_ret_valid`` of bank 4 at SS, which
arrived 0.510 ns after the bank's mean clock against 0.52 ns. At the response payloads
the top asked at most 34 ps of hold against 70 ps. The earlier run on the top of run 2
(*Top: new outline, CPU repeaters, hold buffers and grid*), in
``build/flat2/summary.txt``, passed as well.

Built by::

    make handoff        # build/handoff/otr_bank/otr_bank.lef, otr_bank_{SS,TT,FF}.lib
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
Over all endpoints the worst slack was +40.7 ps for setup (``func`` at SS) and +4.8 ps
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
     - +40.8 / +34.8
     - +300.5 / +14.2
     - +4,788 / +34.8
     - +5,352 / +14.2
     - +116.6 / +111.9
     - PASS
   * - 1
     - +40.8 / +34.8
     - +291.4 / +14.2
     - +4,860 / +34.8
     - +5,371 / +14.2
     - +101.2 / +135.5
     - PASS
   * - 2
     - +40.8 / +34.8
     - +327.3 / +14.2
     - +4,961 / +34.8
     - +5,438 / +14.2
     - +141.6 / +118.8
     - PASS
   * - 3
     - +40.8 / +34.8
     - +287.9 / +14.2
     - +5,034 / +34.8
     - +5,457 / +14.2
     - +92.1 / +132.0
     - PASS
   * - 4
     - +40.8 / +34.8
     - +335.9 / +14.2
     - +4,993 / +34.8
     - +5,468 / +14.2
     - +96.1 / +114.8
     - PASS
   * - 5
     - +40.8 / +34.8
     - +315.7 / +14.2
     - +4,978 / +34.8
     - +5,452 / +14.2
     - +113.2 / +122.2
     - PASS
   * - 6
     - +40.8 / +34.8
     - +304.1 / +14.2
     - +4,942 / +34.8
     - +5,408 / +14.2
     - +115.1 / +122.2
     - PASS
   * - 7
     - +40.8 / +34.8
     - +290.8 / +14.2
     - +4,867 / +34.8
     - +5,392 / +14.2
     - +106.8 / +130.0
     - PASS

Every slack here rests on the register files' typical-only timing views and is an
estimate.

Built by ``make flat-timing`` (about 25 minutes), which writes
``build/flat_timing/summary.txt``.
