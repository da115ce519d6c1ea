Bank: static drop
=================

The bank's share of the drop is 1.0% of the supply. We judge it with the feed that
the top gives: via stacks where the top's M9 straps, VDD and VSS side by side
every 30 um, cross the bank's M6 straps. Three straps of each net cross the bank,
centred on it (``power.sources`` in the sign-off configuration, 48 points a net).

First sign-off
--------------

The first whole run on the routed bank failed the drop::

    fail drop/VDD: 3.2171 % (at most 1), 22.5 mV at u_read_chain.u_tag_table.u_macro (5.276, 73.92)
    fail drop/VSS: 4.1591 % (at most 1), 29.1 mV at u_read_chain.u_tag_table.u_macro (5.276, 73.92)

The solver's currents showed about 2.5 mA on each M6 strap next to a feed point.
The M6 straps were 0.288 um wide (1.3 ohm/um at sign-off's 0.38 ohm a square) and
carry the current sideways for up to 15 um, since only M6 runs across the bank
between the top's straps. The worst points were the register files at the west
end, farthest from a feed. VSS is worse because its feed points lie 3.2 um
further east.

A second cause showed in the power report of the same run::

    power_mw=66.44  macro_power_mw=59.34

The register files' Liberty gives each file about 6 mW of clock energy at
1.1 GHz, and sign-off adds the specification's estimate (1.5 mW for a 128x64,
1.0 mW for a 64x64) on top of it, so the eight files drew five times the
specified 11 mW.

Fixes
-----

- The M6 straps are as wide as the rules allow. A first try at 0.864 um brought
  the drop to 1.64% (VDD) and 2.27% (VSS), but broke the deck's M6 width limit
  (``rule/M6.W.2``, 0.64 um, 28 markers); 0.416 um at half the pitch raised the
  routing overflow to 27 tracks and left three router violations. The layout now
  has 0.544 um straps at 5.4 um.
- Sign-off reads copies of the register files' Liberty without their internal
  power (``make -f tools/flow.mk LEVEL=otr_bank signoff-libs``), so each file
  counts at the specification's estimate alone.

.. list-table::
   :header-rows: 1

   * - run
     - M6 straps
     - register file power
     - VDD drop
     - VSS drop
   * - first sign-off
     - 0.288 um
     - Liberty and estimate
     - 3.22%
     - 4.16%
   * - wide straps
     - 0.864 um (breaks M6.W.2)
     - Liberty and estimate
     - 1.64%
     - 2.27%
   * - final straps
     - 0.544 um
     - Liberty and estimate
     - 2.64%
     - 3.44%
   * - final straps
     - 0.544 um
     - estimate alone
     - 1.12%
     - 1.11%

With the files at the estimate, the bank draws 19.1 mW at the workload (66.4 mW
before), and the worst points move to the register files' clock buffers at the
top of the data pin channels::

    fail drop/VDD: 1.1231 % (at most 1), 7.86 mV at macro_clock_buffer_2 (78.894, 82.35)
    fail drop/VSS: 1.1086 % (at most 1), 7.76 mV at macro_clock_buffer_1 (58.32, 82.08)

Finer feed from the top
-----------------------

The cells at the channel tops were fed over the channel's short rails and lay
farthest from a feed, up to 15 um sideways along the 0.544 um M6 straps. The
top's M8 and M9 straps now run every 15 um at 0.8 um (they were 1.6 um every
30 um, so the metal is the same), and six straps of each net cross a bank in
place of three. The bank's layout is unchanged, and its sign-off configuration
takes the 96 new crossings of each net (those of a west bank, R0). The partial
run ``--only power,ir`` on the routed bank then read::

    pass drop/VDD: 0.92371 % (at most 1), 6.47 mV at macro_clock_buffer_2 (78.894, 82.35)
    pass drop/VSS: 0.94329 % (at most 1), 6.6 mV at macro_clock_buffer_1 (58.32, 82.08)

.. list-table::
   :header-rows: 1

   * - top feed
     - points a net
     - VDD drop
     - VSS drop
   * - 1.6 um straps every 30 um
     - 48
     - 1.12%
     - 1.11%
   * - 0.8 um straps every 15 um
     - 96
     - 0.92%
     - 0.94%

The margin is small (0.06 points). In the mirrored east banks each VSS strap lies
3.1 um on the other side of its VDD strap, which this run does not model. All
figures rest on the macros' estimated power, so they are estimates.
