Top: clock tree and routing
===========================

The top was taken from its placement (``otr_top_placement.rst``) through the clock tree,
global and detailed routing to GDS, on the routed bank's views. Each step below was judged
at the clock tree or at global route before the next run.

Clock tree
----------

The tree is built from the ``clk`` pin on the west edge at mid-height. Its wires are sized
from M5's resistance (about 19 ohm/mm, against the platform's 51 ohm/mm estimate), its
branches use BUFx12f and BUFx16f with a BUFx24 root, and the slew aim is 50 ps at the slow
corner. The eight banks are balanced through the insertion delay of their timing views
(about 155 ps at SS), so each bank's ``clk`` pin is reached about 200 ps after the root and
the top's own registers about 410 ps after it. The quota table's clock pins are taken off the
clock net before the tree is built and hung on a buffer beside them, fed from the nearest
leaf of the register tree.

The first tree met setup at the clock tree stage within 20 ps but needed 14,607 hold
buffers at the fast corner. Most were on scan paths::

    hold buffers 14804
      D 1734
      SI 7451
      chain 5349

The chains had been stitched by location after global placement, before the tree existed,
and 16,978 of their links ran between two leaves of the tree. Such a link carries the skew
and the 5% derate of both branches below their common point, which the shift path's own
delay (about 40 ps at FF) does not cover. After the tree, each chain is now reordered so
that the flops on one leaf follow each other (``flow/common/scan_reorder.tcl``). The chains
keep their flops, ends and synchronizer pairs.

.. list-table::
   :header-rows: 1

   * - tree run
     - links between leaves
     - hold buffers at the tree
     - hold buffers after global route
   * - chains by location only
     - 16,978
     - 14,607
     - 7,514
   * - chains reordered by leaf
     - 1,969
     - 7,799
     - 3,599

Global route
------------

The first global route came with 26,664 buffers on 25,524 nets from the router's own
repair, which buffers nets over the hardened banks against crosstalk::

    [INFO RSZ-9972] Found 28029 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 26664 buffers in 25524 nets.

Neither the sign-off command nor the specification asks for crosstalk margins, so these
cures are turned off before global routing (``tools/hooks/otr_top_pre_grt.tcl``). The
supply straps on M8 and M9 were also changed to 0.8 um every 15 um (from 1.6 um every
30 um) for the bank's drop (``otr_bank_ir.rst``); the M7 tracks under them stay at about a
fifth of each bank column.

With both changes, global routing left 318 tracks of overflow on 313 gcell edges, all
with free tracks by the router's count, and the tightest spot at the north-west corner of
the spine (108% of what detailed routing can fill, 0.2% of the die above 100%). Setup after
the global-route repair was +5.5 ps.

Detailed route and finish
-------------------------

Detailed routing on ten threads ended with no violation. The flow's final report, with the
extracted parasitics::

    worst slack max 16.05
    tns max 0.00
    setup violation count 0
    hold violation count 0
    max slew violation count 0
    max cap violation count 0

The routed top has 85,293 standard cells (30,106 buffers, 22,940 scan flops) on
14,776 um2, no SLVT cell, and its scan chains shift correctly in simulation on the routed
netlists of both levels (``scripts/check_scan.py``). The flow check (``check_flow.py``)
finds no unconstrained endpoint, unmatched constraint, illegal macro, unconnected supply
pin, unrouted net or router violation.

Slack figures come from the flow's own report, with two corners loaded in one session and
the banks' timing views, and rest on the abstract SRAM models, so they are estimates.
