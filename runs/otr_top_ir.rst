Top: static drop at the ends of the M5 pattern
==============================================

The top's whole run on the new outline (commit 19ddfa9, recorded) passed every check but
the static drop and the levels check::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.3274 % (at most 2), 16.3 mV at _089278_ (259.713, 416.07)
            fail drop/VSS: 2.3117 % (at most 2), 16.2 mV at hold24661 (258.984, 1.62)

Only 398 instances were above 2% on VDD and 112 on VSS, all east of x = 240 um. Along
each strip and channel the drop rose slowly towards the east and then jumped by 3 to
5 mV in the last 10 um (north strip, VDD: 11.9 mV at 230 um, 13.8 at 240, 16.3 at 250
and beyond). The cause was in the grid, not in the bumps: the M5, M8 and M9 straps
all ended at about x = 251 um, because the M5 pattern starts 1.5 um in from the core's
west edge and its 10.8 um pitch runs out 9 um short of the east edge. The last cells of
every row there drew their current along the 0.018 um M2 rails.

Run 5: an M5 pair at the east edge
----------------------------------

One more M5 pair now stands 1.5 um in from the core's east edge, as the first does
from the west, and the M8 straps reach it. The routed top (flow slack +38.0 ps, no
router violation) gave, with ``--only ir``::

    fail drop/VDD: 2.5441 % (at most 2), 17.8 mV at _084945_ (136.188, 391.23)
    fail drop/VSS: 2.3007 % (at most 2), 16.1 mV at clkbuf_leaf_34_clk (92.772, 399.06)

The east ends were cured (north strip, VDD: at most 12.2 mV), and the placement had
moved a clock gate of the response merge (``u_r_merge.u_output_gate``) and a leaf
clock buffer into two other weak spots of the same kind. The M5 pitch also falls on the
banks beside the spine and on the quota table, where the straps are cut, so the
spine's cells east of the table (134.7 to 142.8 um) and at the spine's west edge (90.6
to 99.6 um) stood up to 9 um from a strap. Only 28 instances were over 2%, all there.

Run 6: an M5 pair in each gap beside a macro
--------------------------------------------

``flow/otr_top/pdn.tcl`` now puts one more M5 pair in the middle of each gap wider
than half the pitch between a macro's edge and the pattern, beside the spine's two
edges and the quota table's sides. The grid log names the three that qualify::

    otr_top grid: M5 pair at 95.094 um beside the macro edge at 90.576 um
    otr_top grid: M5 pair at 167.706 um beside the macro edge at 170.688 um
    otr_top grid: M5 pair at 139.254 um beside the macro edge at 135.696 um

The routed top had flow slack +29.2 ps and no router violation, and ``--only ir``
passed both rails with no instance over 2%::

    pass drop/VDD: 1.8776 % (at most 2), 13.1 mV at u_cpu_sb_north.q[231]$_DFF_P_ (51.651, 414.45)
    pass drop/VSS: 1.8516 % (at most 2), 13 mV at _061818_ (213.408, 2.16)

The two pending rows were removed.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst VDD point
   * - 19ddfa9 (whole run)
     - 2.33% (16.3 mV)
     - 2.31% (16.2 mV)
     - north strip, east end
   * - run 5
     - 2.54% (17.8 mV)
     - 2.30% (16.1 mV)
     - east of the quota table
   * - run 6 (commit ef0cc7d)
     - 1.88% (13.1 mV)
     - 1.85% (13.0 mV)
     - north strip at x = 51.7 um (``u_cpu_sb_north.q[231]``)

The worst points are now where the specification's grid estimate put the strips'
current: the VDD one in the north strip between the bumps at 18 and 68 um, the VSS one
in the south strip at x = 213 um, 30 um west of the VSS bump at 243 um. The margin is
0.9 mV on VDD and 1.0 mV on VSS. Every figure rests on the specification's power
estimates for the register files and is an estimate.
