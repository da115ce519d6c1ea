Cell counts and the bank count
==============================

The plan sizes Popayan-OTR at about 275,000 cells as placed, with about 30,000 cells
in each bank and 35,000 in the top, and lets the bank count ``BANKS`` range from 4 to 8
once the first synthesis is in. These are the first synthesis counts at 909 ps, at
the slow corner, before the scan swap.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - macros
     - planned
     - run
   * - ``otr_bank``
     - 17,987
     - 4,053
     - 8
     - 30,000
     - first bank synthesis, ``make otr_bank``
   * - ``otr_top`` (banks as hardened blocks)
     - 55,471
     - 22,912
     - 1
     - 35,000
     - top synthesis of the first placement run
   * - whole design at ``BANKS`` = 8
     - 199,367
     -
     - 65
     - 275,000
     - 8 x 17,987 + 55,471

After the scan swap, taps and placement repair the bank holds 22,019 cells
(20,040 logic and 1,979 taps) and the top 69,538 (63,710 and 5,828 taps), so the whole
design places at about 245,700 cells.

We set ``BANKS`` = 8, the top of the allowed range, because every smaller count moves
the design further from the planned size. The design is then about 11% under the
planned placed size (27% under it at synthesis). The bank is smaller than planned
because its next pointers, free lists and beat state came to about 4,000 flops with
little logic between them. The top is larger than planned, mostly in the response
path's buffers per bank (about 8,600 flops) and the 128 headroom counters. Neither
level was padded or cut to reach the planned size.
