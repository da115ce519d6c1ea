Release 1.3: chain hand-over, strays in the sweep and the APB result
===================================================================

Release 1.2 had three faults that only the RTL could mend. One ID streaming two-beat reads
got 0.400 R beats per cycle at ``s_axi``, and one-beat writes 0.333 B per cycle: a chain
handed over to its next tag through the release register, the head flag and the candidate
register, three edges, and beat 1 of a waiting tag went through the candidate register
again. Returns taken at ``m_axi`` during the 128-cycle sweep after a core reset were not
counted (86 of 149 at 8 banks), because a bank dropped a return without a stray pulse while
``ready`` was 0. And a core reset during a register read let the core, out of reset, load
the error answer into the result registers from 676 ps before to 94 ps after the ``pclk``
edge at which the APB side took them (``pclk`` at 8 ns). Each fault got a test that failed
on release 1.2's RTL before its mend: the top bench's one-ID rates (``spaced`` run) and
sweep strays (``core_reset`` run), the bank bench's held chains (``latency`` run), and the
APB crossing bench (``make apb-crossing``, 78 of 91 phases failing at 8 ns).

Mends
-----

* The APB block refuses a request met before the sweep has ended on a level of its own,
  which crosses through its own synchronizer, and loads the result registers only on the
  edge that raises the acknowledge. A transfer that a core reset leaves waiting ends with
  PSLVERR. The crossing bench passes at all 183 phases.
* A bank counts a return met while ``ready`` is 0 as stray, two cycles later, as any other.
* When the candidate register's response is granted, the response after it in its chain
  (beat 1 of its tag, or beat 0 or the B of its tag's next) is loaded into the candidate
  register at once if it is back or being stored, ahead of its head flag. It takes turns
  with the round robin pick. A return for the tag that becomes head at the next edge may
  leave on arrival. A successor that waits in the bank behind a response that left on
  arrival still goes through the head flag and leaves three cycles after it; the
  specification's section Bank ports gives that case.

Bank area
---------

The bank's die is bound by 8,300 um2 at the 62% starting utilization, and the top's by
110,000 um2, which the banks' width and height set. Release 1.2's bank had 2,787 um2 of
cells after the scan swap, 84 um2 under the bank's bound and about 70 um2 under what the
top allows. Synthesis of each form of the mend (area with the macros)::

    RTL                                                    cells    area (um2)
    release 1.2                                           18,228   4,593.8
    hand-over with the next pointers looked up for the
      candidate, the returning tag and the freed tag      21,044   4,943.6
    candidate loaded from its tag's next pointer          18,954   4,697.0
    the same, write side without its hand-over           18,341   4,634.9
    hand-over a cycle later from the chain's own
      successor, as a third grant source                  19,496   4,739.6
    candidate form, final flag read from the tag table    18,538   4,648.0

Each 64-to-1 look-up of a 6-bit pointer costs some 50 um2 here. The first form took the
bank to 3,130 um2 of cells, a die of 92.5 x 94.5 um and a top of 267.2 x 430.4 um, over
both bounds, and the top's floorplan stopped at the CPU stages. The final-piece flag was a
row of 64 flops beside the tag table, which already holds it with the ID, so the R output
now takes it from the table's read data with the ID. The bank keeps 2,829 um2 of cells.

Bank route
----------

At the core's earlier shape (height 1.02 times the width) the last form gave a core of
88.8 x 90.7 um, 336 rows, and the row of macros along the north edge moved up half a
micron. Global routing left 159 tracks of overflow (149 on M6, over the fourth data macro,
x 60 to 72 um), and detailed routing stopped with 28 violations, most at that macro's pin
edge::

    [WARNING DRT-9910] 28 violations are left after 6 rounds; this layout does not close.
    Violations left: 4 Lef58EolKeepOut on M6, 4 Lef58SpacingEndOfLine on M4, 4 Metal Spacing
      on M4, 4 Short on M4, 3 Cut Spacing on V5, 2 Cut Spacing on V4, ...
    [ERROR RCX-0577] 8 faults of the layout; no parasitics are kept.

Release 1.2's RTL through the same flow left 171 tracks of overflow and routed clean, so
the overflow alone was not the cause. Drawn at 1.01 times the width the core is
89.2 x 90.2 um, release 1.2's 334 rows: 200 tracks of overflow, and detailed routing
ended clean. The die is 90.3 x 91.3 um (8,240 um2) and the top 262.8 x 417.4 um (1.59).

Top clock tree
--------------

On the release 1.3 netlist the tree builder, given BUFx12f and BUFx16f as in release 1.2,
reported the scheduled leads off by up to 12.5 ps for want of smaller sizes (CTS-0941).
The CPU bus's north inputs came 0.2 ps after the mean at FF, outside the schedule's window,
and hold repair took 2,693 buffers. Runs from the same placement::

    buffer list                       hold buffers  clock schedule   flow setup / hold (ps)
    BUFx12f, BUFx16f                        2,693    CPU north +0.2   +51.1 / +11.5
    BUFx8, BUFx10, BUFx12f, BUFx16f           969    met              +34.3 / +7.9
    two sizes, CPU bus lead 15 ps           1,071    met              +35.2 / +7.4

The four sizes were kept.

Bank port budgets and flat hold
-------------------------------

Flat timing of that layout (commit 94d6d6c) met setup (+27.5 ps) and hold (+3.1 ps), but
found 10 bank pins outside their windows::

    flat_timing: func fast: gen_bank[0].gen_present.u_bank/ready: outside asks 0.0243 ns of hold, budget 0.020
    flat_timing: func fast: gen_bank[0].gen_present.u_bank/stray_r: outside asks 0.0216 ns of hold, budget 0.020
    flat_timing: func fast: gen_bank[2].gen_present.u_bank/ready: outside asks 0.0235 ns of hold, budget 0.020
    flat_timing: budget FAIL, 10 bank pins outside their windows in func slow, func fast, shift slow, shift fast

The pair taps' registers that take the banks' ready and stray outputs stand a few microns
from the pins and are clocked after the banks' registers. An HB2 delay cell on the top's
side of every bank's ``ready``, ``stray_r`` and ``stray_b``, put in after the tree, left
bank 0's ``ready`` at 23.4 ps: repair had taken the ready outputs' cells back out for
setup. Marked do-not-touch, the cells left 0 pins outside, flat setup +27.5 ps and hold
+2.7 ps, with 952 hold buffers and the clock schedule met (commit ff49b05, whose message gives the 955 of the run before it).

Flat hold stays under the 5 ps aim of release 1.2. Its worst paths are all upstream
inputs (``s_axi_awid``, ``s_axi_wvalid``) into the upstream port's registers, which the top's
own timing reads 4 ps better: flat timing counts the port budgets from the mean of all
registers, and the banks' registers come about 15 ps before the top's at FF (flat bank
means 249 to 256 ps against the top's 269 ps). Two tries did not close it:

* The routed top's final hold repair aimed at 9 ps instead of 5: flat hold +5.0 ps, but 496
  more hold buffers, 1,451 in all against the bar of 1,200.
* 12 ps of hold uncertainty on the clock pins of the 2,009 registers within two logic
  cells of an input, for that repair only: the repair read the top's hold at +7.6 ps, as
  without it, and did nothing.

Balancing the banks' clock pins later in the tree would move the reference itself; it is
not tried.

Power
-----

With the one-ID rates at the end of the ``workload`` run, whose whole activity gives the
top's power, the sign-off read 190.7 mW on the first release 1.3 layout, against release
1.2's 200.9 mW on the workload alone. The rates moved to the ``spaced`` run, so that the
figure measures the same workload as before.

Sign-off
--------

A clean clone of commit bcd8236 rebuilt both layouts byte for byte and ran
``make signoff SIGNOFF_FLAGS=--record`` (*Releases*, section Release 1.3)::

    SIGNOFF PASS otr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS otr_top: 30 passed; not applicable: frozen, antenna, faults, record
    flat_timing: slack PASS, worst setup 0.0275 ns, worst hold 0.0027 ns
    flat_timing: budget PASS, 0 bank pins outside their windows in func slow, func fast, shift slow, shift fast

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - bank setup and hold
     - +27.8 / +13.6 ps
     - +36.7 / +13.1 ps
   * - top setup and hold
     - +30.7 / +5.6 ps
     - +39.5 / +7.0 ps
   * - flat setup and hold
     - +39.9 / +7.6 ps
     - +27.5 / +2.7 ps
   * - top hold buffers
     - 915
     - 952
   * - power at TT, top with banks, and one bank
     - 200.9 mW, 19.47 mW
     - 198.5 mW, 19.44 mW
   * - drop, bank and top, VDD and VSS
     - 2.24%, 2.38%
     - 2.12%, 2.31%
   * - bank die, top die
     - 8,161 um2, 108,984 um2
     - 8,240 um2, 109,683 um2
   * - mutants caught, bank and top
     - 86.7%, 90.0%
     - 86.7%, 93.3%

The first whole run of the new RTL (commit 94d6d6c) failed three items, each mended
before this one: the committed CPU bus pin order no longer matched the moved pins
(``rebuilt``), the supply's feed points no longer lay on the moved M9 straps (``ir``), and
the bank's mutants stood at 25 of 30, since the bench did not catch the write side's
chain never taking its turn (``mutants``).

Missed and not checked
----------------------

* Flat hold is +2.7 ps against the 5 ps of release 1.2, at upstream inputs (section Bank
  port budgets and flat hold above). A repair of the input registers' hold with a
  temporary 4 ps lower bound on the inputs' delay, after the tree, was laid out once
  (990 hold buffers, router clean) but not timed flat in time for this release.
* A waiting response behind one that left on arrival leaves three cycles after it. No
  test of the top streams into that case; the bank's bench checks its timing.
* The 128-cycle bound on how often a waiting response may be passed over, which the bank's
  bench checks, is not derived in the specification; the largest seen is 67.
* The top's hold buffer count comes from a scratch build of the same layout.
