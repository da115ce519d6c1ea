Top: input hold in flat timing
==============================

Release 1.3 met hold everywhere, but flat timing read its worst hold at +2.7 ps, under the
5 ps that the README keeps as a target and that release 1.2 had reached (+7.6 ps). The top's
own sign-off run read +7.0 ps. Release 1.4 mends it on the routed top alone: the bank, the
RTL, the floorplan and the tree are those of release 1.3.

Cause
-----

Every worst flat path ran from an upstream input into a register of the upstream port.
The worst, in a scratch build of the release 1.3 layout with a 4 ps input margin after the
tree (``flat_timing`` report, ``func`` at FF)::

    Startpoint: s_axi_awid[7] (input port clocked by clk)
    Endpoint: u_upstream_port.u_aw_skid.main_data[76]$_DFF_P_
        0.2403 ^ gen_bank[0].gen_present.u_bank/u_read_buffer.arrived_0[39]$_DFF_P_/CLK
        0.2403 v input external delay
        0.2941   data arrival time
        0.2782 ^ u_upstream_port.u_aw_skid.main_data[76]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
        0.2909   data required time
        0.0032   slack (MET)

The input delay counts from the mean clock arrival over every register, and flat timing
takes that over the banks' registers too. Those come 12 to 19 ps before the top's at FF, so
the reference pin is a bank register at 240 ps, where the top's own run takes one of its own
registers (mean 275 ps with the clock pin's driving cell). Flat timing's mean of all
registers was 259.0 ps against the top registers' 268.4 ps. A scratch session on the routed
top read the same inputs at +11.1 ps and more, so flat timing reads input hold about 9 ps
worse, not the 4 ps that the release 1.3 record gave.

Runs
----

All are scratch builds of the release 1.3 top with its routed bank, timed flat by
``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - change
     - hold buffers
     - flow setup / hold at the end
     - flat setup / hold
   * - release 1.3
     - 952
     - +33.2 / +7.6
     - +27.5 / +2.7
   * - minimum input delay -4 ps during the repair after the tree
     - 990
     - +33.6 / +5.4
     - +27.5 / +3.2
   * - routed repair with the inputs 5 ps early
     - 952 (no end missed)
     - +38.4 / +6.1
     - not run
   * - routed repair with the inputs 10 ps early
     - 3,421
     - not kept
     - not run
   * - the same, missing ends only
     - 988
     - +22.8 / +5.2
     - not run
   * - the same, 30 ps of setup kept (kept)
     - 986
     - +38.4 / +3.5 (inputs 10 ps early)
     - +27.5 / +5.3

The flow's hold at the end is the routed repair's own reading, with the inputs taken early
where the row says so.

* The repair after the tree works on placement estimates, which put the input registers'
  clock later at FF than extraction does, so its 4 ps went mostly to ends that had hold to
  spare once routed.
* With the inputs 5 ps early the routed repair found no end under 5 ps: the top's own
  extraction read the inputs at 11 ps and more.
* With 10 ps, 35 ends missed, but the repair also padded the inputs that met the margin
  narrowly, 2,469 buffers on some 1,600 input nets. ``-hold_missed_only`` stops that.
* With only the missing ends mended, an HB1 delay cell after the adder that forms bit 76 of
  the AW skid's data from ``s_axi_awid`` (45 ps at SS) took that register's setup to
  +22.3 ps, under the 25 ps target. The adder's other input, ``s_axi_awid[4]``, comes through an HB4
  port buffer (151 ps at SS), and both reach the register through the adder's sum output.
* With 30 ps of setup kept in the hold repair, 34 buffers mended 33 of the 35 ends. The two
  registers behind that adder (``main_data[76]`` and ``skid_data[76]`` of the AW skid) stay
  at +13.6 and +14.0 ps in the top's own timing, since the one place for a delay cell
  that would serve them costs the other bit's setup. Flat timing reads them at +5.3 and
  +5.7 ps.

Result
------

``tools/hooks/otr_top_post_route.tcl`` reads the constraints again before its hold call,
sets the upstream, memory-side and CPU inputs' minimum delay to -10 ps, mends the ends that
miss 5 ps with 30 ps of setup kept, and sets the delay back to 0. The clean sign-off of the
release (*Releases*, section Release 1.4) rebuilt the same top DEF as the kept scratch
build, and the same bank DEF as release 1.3::

    SIGNOFF PASS otr_top: 30 passed; not applicable: frozen, antenna, faults, record
    flat_timing: slack PASS, worst setup 0.0275 ns, worst hold 0.0053 ns
    flat_timing: budget PASS, 0 bank pins outside their windows in func slow, func fast, shift slow, shift fast

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - top setup and hold, sign-off
     - +39.5 / +7.0 ps
     - +38.5 / +7.0 ps
   * - flat setup and hold
     - +27.5 / +2.7 ps
     - +27.5 / +5.3 ps
   * - top hold buffers
     - 952
     - 986
   * - top cell area, placed cells
     - 13,939 um2, 78,427
     - 13,941 um2, 78,461
   * - top power at TT, workload
     - 198.5 mW
     - 198.5 mW

Missed and not checked
----------------------

* The two AW skid registers behind the ID adder hold the flat figure at +5.3 ps, so it meets
  the 5 ps target by 0.3 ps. A delay cell on that adder's carry input alone (the
  ``s_axi_awid[7]`` branch) would mend them without touching the other bit's setup path;
  the repair does not place one there, and no hand edit was made.
* ``make hold-buffers`` files the routed repair's 34 buffers under ``grt``, since it tells
  only the tree stage's buffers from the others.
* The minimum input delay of -10 ps is taken from this layout's 9 ps difference between
  the two means. A layout that moves the banks' clock against the top's would need it
  measured again.
