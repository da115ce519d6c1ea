Top: clock schedule and hold repair
===================================

Release 1.1's top carried 3,507 hold buffers and delay cells put in by hold repair, 2,907 of
them at the port registers, and its hold margins were thin (+6.2 ps at FF in its release
run, +2.7 ps in flat timing). This record covers the clock schedule of the port registers,
the scan order and the hold repair that followed. The RTL, the constraints and the bank's
layout did not change. Every run below started from release 1.1's placed top and ran from
the clock tree to GDS at eight threads, in about five minutes, in a scratch build; the last
one was rebuilt in the project's own build and gave the same DEF.

Before
------

``make clock-schedule`` (clock arrival by register group, ``scripts/clock_arrival.py``) on
release 1.1's routed top, against the mean of the top's registers, each pin midway between
its early and late arrival (ps)::

    group                              pins   SS mean     min     max   FF mean     min     max
    upstream AXI inputs (north)         995      +1.4    -6.8    +5.7      -0.7    -4.1    +3.7
    memory-side inputs (south)          297      -4.4   -14.8    -2.8      -1.4    -9.3    +2.3
    CPU stage, north, inputs            400      -4.4    -7.7    -2.4      +4.3    -0.1    +6.3
    CPU stage, south, inputs            400     -11.2   -13.4   -10.1      -0.7    -4.4    +0.9
    pair taps, pair 0                  2924      +0.9    -5.8    +4.3      +0.0    -4.6    +4.7
    rest of the spine                  7572      +0.4   -14.7    +8.6      +1.3    -5.4    +9.8
    clock_arrival: SS: upstream_inputs mean +1.4 ps outside -45 to +0
    clock_arrival: FF: cpu_north_inputs mean +4.3 ps outside -45 to +0

The input registers were not clocked 31 to 41 ps after the mean, as the record of release
1.1 had it: that figure is the hold-buffer report's skew, the capture's late arrival against
the launch's early one. An input's launch counts from the early arrival at the mean and its
capture takes the late arrival at the register, with no common path for the timer to give
back, so 5% of derate each way on a tree of 235 ps at FF asks 24 ps before any real skew.
The worst flat hold path of release 1.1 shows it, at an upstream input (ns)::

    0.2127 v input external delay
    0.2636   data arrival time          (port buffer BUFx6f, then one HB2)
    0.2522 ^ u_upstream_port.u_aw_skid.skid_data[70]$_DFF_P_/CLK
    0.0080   clock uncertainty
    0.0000   clock reconvergence pessimism
    0.0027   slack (MET)

Runs
----

1. Every register within two logic cells of an input port scheduled 35 to 45 ps early, the
   tree builder building the targets as skew. At the tree stage the hold buffers fell from
   3,504 to 2,475 (35 ps, release 1.1's scan order) and 1,608 (45 ps, run 2's scan order).
   But a 40 ps target put single leaves of the strips and the south end 52 to 54 ps before
   the mean at SS once routed, outside the 45 ps that sign-off allows a port register, and
   the CPU bus's lead at FF was a quarter to a half of its lead at SS: the strips' branches
   are mostly wire, which FF does not speed up.
2. Scan chains reordered in the tree's order, leaves under one buffer next to each other,
   instead of the order of first reach: the shift-path hold buffers at the tree stage fell
   from 789 to 123, since a shift path between sibling leaves shares all but their last
   level and the timer gives back the derate on the rest.
3. The port buffers of the data inputs made delay cells. With HB3 at every data input and a
   35 ps schedule, the AXI inputs needed 93 buffers in all, and the top 1,250. The CPU
   inputs still took one cell each: their flops stand beside the pins.
4. Hold repaired on the routed top alone, with extracted parasitics, the repairs before
   routing held back: 2,101 and 2,511 buffers in two runs, against 1,379 with repair at the
   tree stage in the same set-up. Repair at the tree stage was kept.
5. Hold repaired to 6 ps after global routing as well: it put buffers onto
   ``s_axi_rready``'s long path into the arbiter, and the flow's final setup fell to
   +4.3 ps in one run and -3.2 ps in another, since the global-route estimate reads the
   clock at the spine's ends late. After global routing only misses of over 30 ps are now
   mended.
6. A 25 ps lead at every data input made the whole tree about 15 ps later (latest sink 420 ps
   at SS, against 405 ps), so the CPU bus, the tree's farthest sinks, got 10 ps and the AXI
   data inputs 20 ps. With HB4 at every data input: 949 hold buffers, the latest sink at
   391 ps, hold +6.5 ps and setup +21.7 ps at sign-off (``--only slack,electrical``), the
   setup at the ready inputs into the arbiter's clock gates.
7. A setup round on the routed top aimed at 30 ps (hook ``otr_top_post_route.tcl``). With hold
   repair in the same call, the round padded 651 ends that met hold narrowly; without it,
   seven buffers took setup to +28.6 ps at sign-off, hold unchanged at +6.5 ps. The whole
   sign-off run with ``--record`` on this layout (commit 804fc32) passed 29 checks and failed
   one, the drop::

       FAIL  ir           1 of 2 items passed, 1611 s
               fail drop/VDD: 2.254 % (at most 2), 15.8 mV at clkbuf_leaf_20_clk (50.274, 414.99)

   The top row of the north strip read 1.6 to 1.9% along its length and about 1.0% 3 um
   inside, and the leaf buffer that drove the scheduled CPU inputs there drew 30 uW in the
   top row. Its port registers stood within 30 ps of the mean at every corner (sign-off's
   ``port_skew``, limit 45.5 ps), and its power read 202.7 mW.
8. The tree's buffers moved 3 um in from the core's north and south edges after the tree is
   built (36 buffers, ``post_cts.tcl``, commit 00d5de6): the drop fell to 1.80% on VDD and
   1.80% on VSS, the power stayed at 202.7 mW, and the hold buffers came to 908. At
   sign-off (``--only slack``) setup read +28.7 ps and hold +4.5 ps at FF, the worst hold at a
   scan input of the arbiter's write response buffers, 0.7 ps under what the routed top's own
   extraction gave (+5.2 ps), so the final hold repair, which aims at 5 ps, did not run.

After
-----

Hold buffers by class, from ``make hold-buffers`` on each final database. Delay cells under
other names are HB cells that the hold repair did not insert, such as port buffers.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - run 7
     - run 8
   * - port registers
     - 2,907
     - 829 (802 at the CPU bus)
     - 791 (758 at the CPU bus)
   * - scan inputs
     - 568
     - 89
     - 89
   * - register file (quota SRAM)
     - 20
     - 30
     - 27
   * - register to register
     - 12
     - 1
     - 1
   * - total hold buffers
     - 3,507
     - 949
     - 908
   * - delay cells under other names
     - 1,758
     - 2,069 (1,519 port buffers of data inputs)
     - 2,040 (1,519 port buffers of data inputs)

``make clock-schedule`` on run 8 (ps)::

    group                              pins   SS mean     min     max   FF mean     min     max
    upstream AXI inputs (north)         995     -14.5   -22.4    +8.5     -11.2   -19.7    +6.8
    memory-side inputs (south)          297     -17.9   -28.6    +4.7     -12.1   -20.4    +6.5
    CPU stage, north, inputs            400     -19.4   -22.3   -15.7     -11.3   -14.6    -7.5
    CPU stage, south, inputs            400     -17.7   -20.5   -15.9      -2.7    -5.4    -1.2
    pair taps, pair 0                  2924      +2.1    -7.4    +7.6      -0.7    -7.3    +4.9
    rest of the spine                  7572      +1.7   -10.6   +12.2      +1.6    -8.5   +10.1
    clock_arrival: PASS

The CPU bus's 758 buffers are the limit of this count. Its first stages stand beside their
pins, and behind an HB4 they meet hold by -5 to +15 ps once routed, about half of them under
the 5 ps aim. At the tree stage, where hold is repaired, the estimate reads the strips' clock
17 ps later than extraction does, so every one of them took a cell. A larger lead there
would delay the whole tree (run 6), and hold repaired on the routed top alone took more
cells than it saved (run 4).

Missed and not checked
----------------------

* Hold at FF in the top's own timing is +4.5 ps on run 8, under the 5 ps aimed at. The
  routed top's repair judges hold on the flow's extraction, which read that scan input
  0.7 ps better than sign-off. A repair margin of 8 ps after the tree took the flow's
  worst hold to +7.7 ps with three more buffers at the tree stage, but that layout came too
  late to be signed off, its sign-off figures were not obtained, and it is not in the
  project.
* The top's power at TT on the workload is 202.7 mW against release 1.1's 201.5 mW, with
  the same 19.47 mW for each bank. The hold and port buffers together draw 0.65 mW of the
  top's own 45.8 mW, and the clock tree 7.5 mW. The increase was not traced to its cells.
* Flat timing was run on run 7 (setup +36.9 ps, hold +7.0 ps, 0 bank pins outside their
  windows); on run 8 it is part of the release's ``make signoff`` (``release.rst``).
