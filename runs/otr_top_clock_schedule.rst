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
9. Hold repaired to 8 ps after the tree, 3 ps over the aim on the routed top, for the
   0.7 ps by which the routed top's extraction had read hold better than sign-off. The
   tree was the same as run 8's, the routed top's extraction read hold at +7.7 ps and the
   final repair did not run. 911 hold buffers; at sign-off (``--only slack``) setup +33.1 ps
   and hold +6.8 ps at FF; power 202.6 mW (``--only power``).
10. The CPU bus's wire drivers and repeaters taken from drive 8 to drive 4 once the tree is
    built (``post_cts.tcl``, commit 5625bd8), on run 9's layout. The tree and the hold
    repair after it came out as in run 9 (1,365 clock buffers, 915 hold buffers). The
    path between the CPU stages kept 313 ps of setup slack at SS (392 ps at drive 8); at
    sign-off (``--only slack,electrical``) setup read +33.1 ps and hold +6.8 ps, the
    largest slew at SS 184 ps (a repair buffer), and the power 200.9 mW.
11. ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 5625bd8 passed both
    whole runs (top: setup +30.7 ps, hold +5.6 ps at an APB data input, power 200.89 mW)
    and every check but one::

        flat_timing: func slow: gen_bank[3].gen_present.u_bank/b_rsp_valid: outside takes 0.5968 ns of the cycle, budget 0.580
        flat_timing: budget FAIL, 1 bank pins outside their windows in func slow, func fast, shift slow, shift fast

    The path runs from the bank's ``b_rsp_valid`` through the pair 1 tap's arbitration into
    the enable of a B merge entry's clock gate, which is clocked about 100 ps before the
    registers. It met timing with 115 ps, so repair had left its logic as synthesis and
    placement gave it, mostly RVT, where run 8's repair had given it other logic, mostly
    LVT (outside 521 ps). Banks 2 and 7 read 555 and 540 ps there. The top's constraints
    carry no bank budget, so the routed top now measures each bank output as flat timing
    does before the final report and swaps the RVT cells on the worst paths of any output
    over its budget to LVT (``bank_budgets.tcl``, commit 49ba134): 29 cells, and the path's
    slack rose to 190 ps. Flat timing then read bank 3's ``b_rsp_valid`` at 516 ps, and a
    clean ``make signoff`` of commit 49ba134 passed every check (``release.rst``), with the
    top's setup, hold and power as in the clean run of commit 5625bd8.

Power
-----

The power of run 8 was traced against release 1.1's layout, rebuilt from commit 5c6aa5c
(the same DEF as release 1.1) and run through the same power check (``--only power``,
201.55 mW). The check writes each instance's power, summed here by kind at TT on the
workload, with each bank at the same 19.47 mW (mW)::

    kind                            release 1.1    run 8 (1.2)   run 9         run 10
    clock buffers                    5.90 (1,032)   7.38 (1,393)  7.38 (1,393)  7.38 (1,393)
    registers                       14.71          14.81         14.78         14.55
    CPU bus drivers and repeaters    9.28           9.25          9.29          7.73
    repair buffers                   8.36           8.53          8.48          8.51
    port buffers, other delay cells  2.88           2.85          2.85          2.86
    hold buffers                     0.60 (3,507)   0.17 (908)    0.17 (911)    0.17 (915)
    other logic                      2.81           2.72          2.70          2.71
    clock gates, quota table         0.23           0.23          0.23          0.23
    top's own, sum                  44.77          45.92         45.86         44.12
    sign-off's total                201.55         202.70        202.64        200.89

The clock schedule cost the tree 361 buffers and 1.5 mW, three times the 0.43 mW that it
saved in hold buffers. The tree builder makes a lead shorter than a buffer's delay from the
loads of its leaves, as its own warning says, so it split the scheduled registers' clusters:
1,125 leaf buffers on ``clk`` against 850, and 20.7 registers on a BUFx12f leaf against 28.0.

Four changes to the tree were tried on run 9's placement to win that back, at four or six
threads, so their trees are not the ones that the flow's eight threads would build and
the figures are a guide only:

* More buffer sizes for the builder (BUFx6f to BUFx16f, as that warning asks): 2,127 clock
  buffers, 1,563 leaves, and 975 hold buffers more on the routed top, where hold came out
  at +2.0 ps.
* No lead for the CPU bus (AXI data inputs only): 1,275 clock buffers, but 1,586 hold
  buffers, 528 of them on the routed top.
* Leaf clusters capped at 30 registers: 1,484 clock buffers, a larger tree.
* A slew aim of 60 ps at SS (typical 41.5 ps against the kit's 60): 1,262 clock buffers,
  1,046 hold buffers, and 202.7 mW. The registers' clock energy in the kit's tables is
  flat from 20 to 80 ps of slew, but larger leaves drive more wire.

None gave back the power, so the tree stayed as in run 8. The CPU bus was the other large
item: at drive 8 its 800 wire drivers and 2,400 repeaters drew 9.3 mW, 2.5 mW of it
inside the cells, and a hop's slew is set mostly by its wire. Sized to drive 4 when the
stage cells are placed, the bus changed the placement, and the tree came out 35 ps later
at the strips with 1,527 hold buffers; sized before the tree, on the same placement, the
tree differed too (the builder weighs the data paths) and took 1,786. Sized after the
tree (run 10), the tree and hold repair stayed as they were and the bus drew 7.7 mW, and
the registers that drive it 0.2 mW less.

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
     - run 11
   * - port registers
     - 2,907
     - 829 (802 at the CPU bus)
     - 791 (758 at the CPU bus)
     - 802 (773 at the CPU bus)
   * - scan inputs
     - 568
     - 89
     - 89
     - 83
   * - register file (quota SRAM)
     - 20
     - 30
     - 27
     - 29
   * - register to register
     - 12
     - 1
     - 1
     - 1
   * - total hold buffers
     - 3,507
     - 949
     - 908
     - 915
   * - delay cells under other names
     - 1,758
     - 2,069 (1,519 port buffers of data inputs)
     - 2,040 (1,519 port buffers of data inputs)
     - 2,026 (1,519 port buffers of data inputs)

``make clock-schedule`` on run 10, whose tree run 11 keeps (ps)::

    group                              pins   SS mean     min     max   FF mean     min     max
    upstream AXI inputs (north)         995     -14.6   -21.0   +10.3     -11.3   -19.5    +8.7
    memory-side inputs (south)          297     -18.3   -29.0    +3.4     -12.5   -20.9    +5.4
    CPU stage, north, inputs            400     -19.1   -22.0   -15.3     -10.8   -13.9    -7.1
    CPU stage, south, inputs            400     -18.2   -20.8   -16.1      -3.1    -5.9    -1.3
    pair taps, pair 0                  2924      +2.7    -6.4    +7.2      -0.4    -6.2    +3.7
    rest of the spine                  7572      +1.4   -10.7   +12.4      +1.3    -8.7   +10.1
    clock_arrival: PASS

The CPU bus's 773 buffers are the limit of this count. Its first stages stand beside their
pins, and behind an HB4 they meet hold by -5 to +15 ps once routed, about half of them under
the 5 ps aim. At the tree stage, where hold is repaired, the estimate reads the strips' clock
17 ps later than extraction does, so every one of them took a cell. A larger lead there
would delay the whole tree (run 6), and hold repaired on the routed top alone took more
cells than it saved (run 4).

Missed and not checked
----------------------

* The tree experiments in section Power ran at four or six threads, and their figures are
  not those that an eight-thread run would give.
* The power gained over release 1.1 is 0.66 mW (0.3%), all of it from the CPU bus. The clock
  schedule's cost in the tree (1.5 mW) stands.
* Flat timing, the drop and the whole sign-off of run 11 are in the release's records
  (``release.rst``).
