Top: new outline, CPU repeaters, hold buffers and grid
=====================================================

Three top runs followed the bank's new outline (``otr_bank_outline.rst``), each routed to
GDS at eight threads in about 17 minutes. They were judged by the flow's reports, by partial
sign-off runs (``--only slack,electrical,power,ir``) and by the hold-buffer report
(``make hold-buffers``).

Run 1: outline
--------------

The top follows the bank's abstract: 261.1 x 417.4 um (1.60, 108,979 um\ :sup:`2`), spine
80.1 um, channels 8.0 um and 9.9 um at the centre::

    otr_top outline 261.090 x 417.420 um, core 0.972 1.080 260.118 416.340, spine 80.112 um, channels 8.004 and 9.924 um

Routed with setup +37.8 ps in the flow and no router violation, but with 8,329 hold buffers
at the tree and 2,163 after global routing.

Run 2: CPU repeaters and hold repair
------------------------------------

* Each CPU bit now has a BUFx8 repeater in each of the three channels between the banks, so
  no hop is longer than 107 um (specification, CPU pass-through wires). The channels keep
  their rows over the bank columns for them.
* The HB delay cells, which the platform's ``*xp*`` pattern barred, are free for hold
  repair, so a hold fix takes about one cell where it took three buffers.
* After global routing, hold is repaired to zero slack, since the router's clock estimate
  at the strips runs about 50 ps late against extraction.

Sign-off (``--only slack,electrical``) passed slack in every mode and corner, and the CPU
wires met the 320 ps slew limit, so the two slew rows left the pending list::

    fail pending/slew/func/SS: nothing fails under the pending row otr_top:electrical:slew/func/SS: remove the row

The global-route repair still added 4,508 hold buffers for 90 missing ends. Its table showed
why: after the first pass (709 buffers) every end met hold, and 3,800 more buffers padded ends
that met it narrowly::

    1 |     144 |     709 |  0 |  +0.1% |   1.077 |   0.000 | u_cpu_nb_south.q\[344\]$_DFF_P_/D
    ...
    final |  270 |    4508 |  0 |  +0.3% |  11.355 |   0.000 | u_apb_block.hold_address\[7\]$_DFF_P_/D

Run 3: grid and hold repair of missing ends only
------------------------------------------------

* The router hook repairs, after global routing, only the ends that miss hold.
* The top's grid is designed from the current it carries (specification, Power grid): wide
  M9 pairs over the spine, wide M8 pairs along the strips and channels, M8 ties over the
  banks and denser M5 over the quota table. The supply points became rows of ten bumps with
  VDD and VSS alternating every 25 um, one row over each strip.

Hold buffers by class
---------------------

From ``make hold-buffers`` on the final database of each run, in buffers (delay cells
included). The layout of commit 35edad3 is the one before the new outline.

.. list-table::
   :header-rows: 1

   * - class
     - 35edad3 (tree / global route)
     - run 2 (tree / global route)
     - run 3 (tree / global route)
   * - port registers
     - 6,846 / 3,766
     - 2,932 / 3,325
     - 2,811 / 0
   * - scan inputs
     - 381 / 808
     - 421 / 958
     - 430 / 0
   * - register to register
     - 12 / 130
     - 77 / 219
     - 0 / 0
   * - bank boundary
     - 0 / 348
     - 0 / 3
     - 0 / 0
   * - quota table
     - 40 / 4
     - 13 / 3
     - 18 / 0
   * - total
     - 7,279 / 5,056
     - 3,443 / 4,508
     - 3,259 / 0

The port registers remain the largest class. The top's input budgets allow data to change at
the mean clock arrival (a minimum input delay of 0), and the port flops at the strips and the
spine's ends are clocked 31 to 41 ps after the mean at FF, because they lie farthest from the
root. Clocking those flops earlier, one level up their leaf, is the next step and has not been
tried. The scan inputs are hops between leaves about 17 ps apart.
