Bank: first detailed route
==========================

The first run took the placed bank through the new clock tree, global and
detailed routing. The tree came out as planned (one BUFx12f tree from the clk
pin, latency 158 to 165 ps, 6.6 ps of skew by the builder's estimate, 49.9 ps
largest slew at a register), and setup at global route was +30.8 ps. The
detailed router stopped with 1068 violations that no longer fell::

    Violations left: 473 Metal Spacing on M4, 209 Lef58SpacingEndOfLine on M4, 139 Lef58EolKeepOut on M4, ...
      34 at ( 75.05 54.68 ) - ( 75.16 55.92 ): pins or wires hemmed in by obstructions or supply wires
      27 at ( 75.05 64.99 ) - ( 75.16 66.21 ): pins or wires hemmed in by obstructions or supply wires

Cause
-----

All markers lay on the pin edges of three 128x64 register files (x = 35, 53 and
75 um), between a signal wire and the file's own M4 supply bar::

    violation type: Corner Spacing
        srcs: net:_04312_ net:VDD
        bbox = (75.1040, 55.0320) - (75.1090, 55.0560) on Layer M4

The supply bars of the 128x64 file end 48 nm inside its pin edge, and the pins
are 24 nm squares on that edge. Where an M5 track crossed a pin, the router
dropped the pin's via onto it, inside the macro, and the via's M4 cover came too
near the bar end. The three failing files were exactly those with an M5 track
inside their pins; the five others had the nearest track just outside the
macro and were clean.

Fix
---

The macro placement script now moves each file east, by at most one M5 pitch
(48 nm), until the M5 track nearest its pin edge lies 12 nm outside the macro.
The floorplan adds one pitch per macro to the row so that the row still fits.

.. list-table::
   :header-rows: 1

   * - run
     - router violations
     - global route overflow
     - setup at global route
   * - macros on the raw row
     - 1068
     - 45 tracks on 42 edges
     - +30.8 ps
   * - macros off the M5 tracks
     - 0
     - 33 tracks on 31 edges
     - +10.9 ps

The overflow was not touched by this fix and is the subject of
``otr_bank_channels.rst``.
