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
    func   slow      0   0.4034    0.0275   0.0386        0.1008       0.1333     623     2        16        0  PASS
    func   slow      1   0.4038    0.0275   0.0386        0.0832       0.1386     623     2        16        0  PASS
    func   slow      2   0.4037    0.0275   0.0386        0.1276       0.1145     623     2        16        0  PASS
    func   slow      3   0.4048    0.0275   0.0386        0.1100       0.1463     623     2        16        0  PASS
    func   slow      4   0.4018    0.0275   0.0386        0.1117       0.1248     623     2        16        0  PASS
    func   slow      5   0.3999    0.0275   0.0386        0.0755       0.1464     623     2        16        0  PASS
    func   slow      6   0.3981    0.0275   0.0386        0.0942       0.1120     623     2        16        0  PASS
    func   slow      7   0.3973    0.0275   0.0386        0.1174       0.1278     623     2        16        0  PASS

and the run's verdict::

    flat_timing: budget PASS, 0 bank pins outside their windows in func slow, func fast, shift slow, shift fast

The run timed the top and the bank of commit 678b285, in the clean ``make signoff`` of
release 1.4 (*Releases*, section Release 1.4).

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
     - 2.256 to 90.320 um
   * - northbound
     - ``cpu_nb_out``
     - ``cpu_nb_in``
     - 172.560 to 260.688 um

Every pin is on M7, whose tracks are 0.064 um apart. Of the 399 steps between the pins
of one bus, 276 (southbound) or 274 (northbound) are 0.192 um, 117 or 119 are 0.128 um,
and six are 3.200 to 3.392 um, where the pins skip the M7 tracks under the M9 straps.
That is 0.221 um on average over the bus, and 0.173 um without the six skips. Each bit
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

The limit is 7 cycles on both paths. The bank's own bench, in the bank's whole sign-off
run, reads 2 and 3 cycles between the bank's own ports
(``build/signoff/otr_bank/bench/run.test=latency,seed=7.log``).

Built by ``make bench``, which writes the log to
``build/signoff/otr_top.bench/bench``.

Flat timing
-----------

From the same run as the budgets above (``build/flat_timing/summary.txt``), in ps.
Over all endpoints the worst slack was +27.5 ps for setup (``func`` at SS), inside the
banks, and +5.3 ps for hold (FF), at two input registers of the top. Each figure below
is the worst of the bank's own registers and of the paths through its pins, and the
last column but one gives the pins alone at SS in ``func``. At SS the worst paths lie inside the bank and are the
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
     - +27.5 / +38.6
     - +290.8 / +14.9
     - +5,584 / +38.6
     - +5,745 / +14.9
     - +100.8 / +133.3
     - PASS
   * - 1
     - +27.5 / +38.6
     - +292.2 / +14.9
     - +5,557 / +38.6
     - +5,747 / +14.9
     - +83.2 / +138.6
     - PASS
   * - 2
     - +27.5 / +38.6
     - +333.3 / +14.9
     - +5,632 / +38.6
     - +5,788 / +14.9
     - +127.6 / +114.5
     - PASS
   * - 3
     - +27.5 / +38.6
     - +304.9 / +14.9
     - +5,584 / +38.6
     - +5,760 / +14.9
     - +110.0 / +146.3
     - PASS
   * - 4
     - +27.5 / +38.6
     - +335.8 / +14.9
     - +5,627 / +38.6
     - +5,790 / +14.9
     - +111.7 / +124.8
     - PASS
   * - 5
     - +27.5 / +38.6
     - +310.8 / +14.9
     - +5,603 / +38.6
     - +5,765 / +14.9
     - +75.5 / +146.4
     - PASS
   * - 6
     - +27.5 / +38.6
     - +288.5 / +14.9
     - +5,566 / +38.6
     - +5,743 / +14.9
     - +94.2 / +112.0
     - PASS
   * - 7
     - +27.5 / +38.6
     - +297.1 / +14.9
     - +5,578 / +38.6
     - +5,752 / +14.9
     - +117.4 / +127.8
     - PASS

Every slack here rests on the register files' typical-only timing views and is an
estimate.

Built by ``make flat-timing`` (about 25 minutes), which writes
``build/flat_timing/summary.txt``.
