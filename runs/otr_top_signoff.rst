Top: whole sign-off runs
========================

The routed top was taken through whole runs of the sign-off command, with the banks as
their routed abstracts and timing views. Each run found faults that the flow's own reports
did not show, and each fix went into the layout scripts before the next run.

First run (layout of commit 24e75e2)
------------------------------------

::

    ERROR parasitics   ... SS.spef line 62422, syntax error
    FAIL  structure    14 constant outputs not listed ..., 15 unread inputs not listed ...
    FAIL  equiv        2 of 2656 macro inputs differ from the synthesised netlist:
                       u_quota.u_table.u_macro/rclk, u_quota.u_table.u_macro/wclk
    FAIL  gatesim      final/test=workload,seed=11: ... APB read of 290: 06970079, expected 00000000

- The quota table's clock had been hung on the nearest leaf of the tree, which sat behind a
  clock gate, so the table missed writes and the occupancy read back wrong on the routed
  netlist. Only leaves that reach the clock port through buffers alone now serve.
- The bank scan junction nets were named from the bank instance with its backslashes kept,
  which the sign-off's own parasitics could not read back. The names are now plain.
- The constant outputs (``apb_prdata[31:27]``, ``m_axi_arlen[7:1]``, ``m_axi_arlock``,
  ``m_axi_awlock``) and unread inputs (``s_axi_arlock``, ``s_axi_awlock``,
  ``m_axi_rlast``, unused ``apb_pwdata`` bits) follow from the specification and are listed
  with their reasons.

This run was stopped during the deck once these faults were known.

Second run (commit 4577236, partial)
------------------------------------

Slack passed in both modes at SS, TT and FF, and the bench passed on the routed netlist. The
electrical check found ten ``cpu_nb_out`` flops of the east end placed about 100 um from
their pins (359 ps of slew at their data pins, against 320 ps) and ``apb_pwdata[23]``
reaching a gate without its port buffer, after a setup repair had moved the load onto the
port net. The CPU stages now get two more rows per bus and may stand at most 10 um from their
pins, and the port nets are fixed once placement has buffered them. The run was stopped
during the deck.

Third run (commit a14ef7f, whole)
---------------------------------

::

    SIGNOFF FAIL otr_top (not signed off): 22 passed; failed: ir, drc, clocks, electrical,
    sdc, constrained, exceptions, levels, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass in func and shift at SS, TT and FF: setup +44.5 ps (func SS), hold +7.7 ps (FF)
   * - bench, coverage, mutants, gatesim
     - pass; lines 99.9%, branches 98.6%; mutants 90% and 85%
   * - equiv, rtl, structure, crossings
     - pass
   * - placement, macros, grid, routing, lvs, power
     - pass; 50.7 mW at TT on the workload (est.)
   * - electrical
     - 3 pins over the 320 ps slew limit at SS, at most 333 ps, at the inputs of the
       southbound CPU repeaters
   * - ir
     - VDD 8.01% (56.0 mV at the quota table), VSS 5.52% (38.6 mV beside it), against 2%
   * - drc
     - 331 markers: M6.W.2 (304) and M7.W.2 (27), the grid's via stack pads wider than
       0.64 um
   * - clocks, sdc, constrained, exceptions
     - not judged: the constraint audit had not ended after 60 minutes (the machine also ran
       the deck, a clean CI run and flat timing)
   * - levels
     - the bank's GDS has no whole run of its own since it was last built
   * - record
     - ``runs/signoff.csv`` has no row for the top

Fixes after the third run (commit 35edad3):

- The southbound and northbound wire drivers and the centre repeaters are drive 8 in place
  of drive 4.
- The grid's via arrays between M5 and M8 and between M6 and M9 have at most four cuts each
  way, so the M6 and M7 pads stay within 0.64 um.
- The sign-off's patience is doubled for the constraint audit.

Fourth run (commit 35edad3, whole but for the audit)
----------------------------------------------------

::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   slew/func/SS: 14 pins over; worst u_cpu_sb_south.q[190]$_DFF_P_/D
                       0.3314 ns (at most 0.32), cpu_nb_in_repeater_251/A 0.3274 ns
    FAIL  ir           drop/VDD: 9.5357 % (at most 2), 66.7 mV at u_quota.u_table.u_macro
                       drop/VSS: 5.6271 % (at most 2), 39.4 mV at u_quota.u_table.u_macro
    PASS  drc          3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - item
     - third run (a14ef7f)
     - fourth run (35edad3)
   * - worst setup, func SS
     - +33.7 ps (report), +44.5 ps (check)
     - +19.6 ps (report), at a southbound CPU input flop
   * - worst hold, FF
     - +7.7 ps
     - +9.4 ps
   * - deck markers judged
     - 331 (M6.W.2, M7.W.2)
     - 0
   * - slew over 320 ps at SS
     - 3 pins, at most 333 ps
     - 14 pins, at most 331 ps
   * - IR drop, VDD and VSS
     - 8.01%, 5.52%
     - 9.54%, 5.63%

Every other check that ran passed as before: bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, LVS and power. The four-cut via
arrays cleared the deck and cost 1.5 points of drop at the quota table. The drive-8 wire
drivers did not bring the CPU wires under the slew limit: the far-end slew of 190 um of M7
is set by the wire, so the next fix is a second repeater a bit, in the outer channels between
the banks, whose rows are now kept to the spine. The constraint audit (clocks, sdc,
constrained, exceptions) was still at 260 of 3,306 ports in its second pass after 50
minutes, and the run was stopped there to leave the machine to the bank's whole run.

Static drop
-----------

The top draws 50.7 mW at TT on the workload. The average drop is 7.6 mV (1.1%), and 26,683
instances lie above 2% on VDD and 52,202 on VSS. The worst points are local: the quota table
(56 mV) is fed only through its M5 macro straps (0.12 um every 2.16 um) into the M8 straps
every 15 um, so its 1 mW crosses up to 7.5 um of thin M5. Over the whole die, each rail's
bumps stand 50 um apart and reach the cells through 0.8 um M9 straps (about 0.5 ohm/um at
sign-off), and the VSS bumps, offset by half a pitch, leave the north and south strips about
40 um from the nearest VSS bump. Wider M9 straps would take M7 tracks from the CPU buses over
the bank columns, where the via stacks to the banks stand, so the fix is left open: M6 straps
over the quota table, a second set of M9 straps over the spine alone, and a bump pattern that
reaches the strips for both rails.

All figures rest on the abstract SRAM models and on the banks' abstracts, so they are
estimates.
