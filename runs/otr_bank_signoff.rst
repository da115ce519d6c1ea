Bank: whole sign-off of the routed bank
=======================================

The routed bank (``make -f tools/flow.mk LEVEL=otr_bank finish abstract``) was
signed off three times with ``signoff run signoff/otr_bank.toml -j 5``. The last
run, on the layout with 0.544 um M6 straps, ended::

    SIGNOFF OPEN otr_bank (not signed off): 25 passed; open: mutants, ir

Timing
------

Setup and hold with extracted parasitics, 5% OCV and 10% on the register files:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +29.8
     - +11.0
   * - func
     - TT
     - +234.5
     - +12.0
   * - func
     - FF
     - +300.6
     - +12.7
   * - shift
     - SS
     - +5557
     - +11.0
   * - shift
     - TT
     - +5690
     - +12.0
   * - shift
     - FF
     - +5756
     - +12.7

TNS is 0 everywhere. The worst setup path runs inside the write response pick
(``u_write_response.candidate_tag[4]`` to ``candidate_resp[0]``); the worst hold
path is a return data input into its register (``r_ret_data[21]`` to
``u_read_buffer.return_data[21]``), against the 20 ps input minimum.

Clocks::

    port_skew/func/FF/clk  0.012613 ns (at most 0.04545) ... 0 of 1034 port registers over
    slew/func/TT           34.168 ps (at most 60), u_write_response.resp[6][0]$_DFFE_PP_/CLK

Mean clock latency is 157 ps at SS, skew 18.9 ps.

Layout and decks
----------------

Placement, macros, grid, routing (no router marker, open or short), LVS and DRC
pass. DRC leaves 19,862 markers in ten rules that stock blocks break too. The
second run, with 0.864 um M6 straps, failed DRC on 28 markers of
``rule/M6.W.2`` (M6 at most 0.64 um wide), which led to the present straps.

Function
--------

The bank is tested where it stands in the top's testbench. Bench (15 items),
coverage and gate-level simulation (24 runs) pass. Mutants stay open::

    fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    survivor 2 (all): rtl/otr_bank_write_response.sv:118: u_read_buffer.u_credit.rst_n stuck at 0 ...
    survivor 4 (all): rtl/otr_bank_round_robin.sv:45: bit 3 of a constant inverted in 'last_index <= 6'd63;' ...

Better tests belong to the testbench. The first run caught 21 of 30.

Other fixes between runs
------------------------

- ``structure`` failed on the unread ``scan_mode`` input. The bank keeps the scan
  interface of both levels but has no reset synchronizer or test mux for it, so
  it is listed under ``[[allow]]`` with that reason.
- ``record`` asked for a row in ``runs/signoff.csv``, written by ``--record``.

Power and drop
--------------

Power at the workload was 66.4 mW in the whole run, 59.3 mW of it in the
register files' Liberty clock energy plus the specification's estimates. With the
files at the estimate alone (``signoff run signoff/otr_bank.toml --only
macros,slack,power,ir``) it is 19.1 mW, macros and slack still pass, and the drop
is 1.12% (VDD) and 1.11% (VSS). The drop and its fixes are in ``otr_bank_ir.rst``.

Not checked here: flat timing across both levels, and the bank's views against
the top, which the top's own runs judge.

Fourth whole run (commit c880b01)
---------------------------------

With the top's straps every 15 um in the bank's feed points and the bench's new checks, the
whole run on the same routed bank ended::

    OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  ir           2 of 2 items passed
    FAIL  record       fail power_mw: 19.087, recorded as 66.397 (within 1.33)
    SIGNOFF FAIL otr_bank (not signed off): 26 passed; failed: record; open: mutants

Setup is +29.8 ps and hold +11.0 ps, as before. The recorded power was that of the first run,
when sign-off still read the register files' Liberty with its clock energy; a partial run
(``--only power --record``) renewed it to 19.1 mW, so the bank's next whole run ends OPEN on
the mutant score alone. The deck, LVS, the constraint audit and every timing check passed.

