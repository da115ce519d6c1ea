Bank: outline for the top's aspect, and budgets by interface
============================================================

The top's locked limits now carry its outline: at most 110,000 um\ :sup:`2`, 1.5 to
1.7 times as tall as it is wide. The routed top of commit 35edad3 was 274.9 x 390.4 um
(1.42), because its bank was 96.3 x 84.5 um: the single row of eight register files
along the north edge, with the data pairs' channels widened to 6.48 um, set the bank's
width.

Fix
---

* The tail pair and the two data pairs stay in the north row, and the tag pair moves
  to the south-west corner with its channel opening north, so that the tag-chain
  logic lies between the tail and tag tables. The row takes 70 um of the width.
* The core's shape is set to a height of 1.02 times its width, which makes the top
  1.6 times as tall as it is wide (specification, Floorplan, Bank). The width no
  longer follows from the macro row, and the 18 um between the row and the pin edge
  take the return and response registers.
* The bank's ports now have one budget for each interface instead of 40% of the period
  on every port (specification, Bank port budgets). The read response valid gets
  0.65 ns outside and its payload 0.32 ns, with 40 ps of hold at the response outputs.

Floorplan log of the run::

    Floorplan: cells 2772.1 um2 (with scan flops), macros 2153.5 um2, core 88.29 x 90.18 um at 61.9%
    Macro u_read_chain.u_tail_table.u_macro     fakeregfile_128x64 MY at (1.096, 57.120)
    Macro u_read_buffer.data_lane\[3\].u_data.u_macro  fakeregfile_128x64 R0 at (61.992, 57.120)
    Macro u_read_chain.u_tag_table.u_macro      fakeregfile_64x64  MY at (1.096, 0.576)

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - 96.3 x 84.5 um bank (c880b01)
     - 89.4 x 91.3 um bank
   * - die
     - 8,141 um\ :sup:`2`
     - 8,156 um\ :sup:`2`
   * - top outline
     - 274.9 x 390.4 um, 1.42
     - 261.0 x 417.4 um, 1.60 (108,962 um\ :sup:`2`)
   * - flow setup slack after routing
     - +17.3 ps
     - +26.5 ps
   * - router DRC
     - 0
     - 0
   * - hold buffers at the tree
     - not recorded
     - 1,569 (677 endpoints, the response outputs' 40 ps among them)
   * - sign-off setup, hold (``--only timing``)
     - +29.8 ps, +11.0 ps
     - +37.9 ps, +11.8 ps
   * - sign-off static drop VDD, VSS
     - 0.92 %, 0.94 %
     - 1.07 %, 1.09 % (limit 1.0 %)

Static drop
-----------

The drop check failed at the two register-file clock buffers at the north end of the
data pairs' channels::

    fail drop/VDD: 1.0696 % (at most 1), 7.49 mV at macro_clock_buffer_2 (56.97, 88.83)
    fail drop/VSS: 1.0933 % (at most 1), 7.65 mV at macro_clock_buffer_2 (56.97, 89.1)

Each buffer drives the two clock pins of a register file and stands beside them, at
the far end of the channel. Its current reaches the grid through about 4 um of the
0.018 um M1 and M2 rails before it meets the channel's M5 strap. The clock tree script
now places each of these buffers under the channel's M5 strap.
