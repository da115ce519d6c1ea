Releases
========

Release 1.4
-----------

Release 1.4 is built from commit 678b285. Its RTL, constraints, bank layout and top
floorplan, placement and tree are those of release 1.3. Only the routed top's last hold
repair changed, so that flat timing reads the input registers' hold above 5 ps (*Top:
input hold in flat timing*).

Clean sign-off with the record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit 678b285 in a folder of its own, built with ``env -i`` (no
``FLOW_HOME``) and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--record``: both levels
from synthesis to GDS in 6.5 minutes, with the same final DEF at the top as the scratch
run that chose the repair and the same bank DEF as release 1.3, then the whole sign-off
at the bank (5.5 minutes) and at the top (58 minutes), the drop split and the project's
checks (25 minutes). It took 5,851 s and ended with exit 0::

    SIGNOFF PASS otr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS otr_top: 30 passed; not applicable: frozen, antenna, faults, record
    check_ir_split: VDD bank 0.32 % + top 1.80 % = 2.12 % (at most 3.0 %) PASS
    check_ir_split: VSS bank 0.55 % + top 1.76 % = 2.31 % (at most 3.0 %) PASS
    check_floorplan otr_bank: PASS (0 misses)
    check_floorplan otr_top: PASS (0 misses)
    check_flow: PASS, otr_bank
    check_flow: PASS, otr_top
    Verdict: EQUIVALENT (exit 0)          (both levels' routed netlists)
    clock_arrival: PASS
    flat_timing: slack PASS, worst setup 0.0275 ns, worst hold 0.0053 ns
    flat_timing: budget PASS, 0 bank pins outside their windows in func slow, func fast, shift slow, shift fast

with each bad case failing as it must. Lines of the top's run::

    PASS  bench        16 of 16 items passed, 146 s
    PASS  slack        42 of 42 items passed, 509 s
    PASS  gatesim      24 of 24 items passed, 607 s
    PASS  power        4 of 4 items passed, 916 s
    PASS  ir           2 of 2 items passed, 1252 s
    PASS  mutants      2 of 2 items passed, 1629 s
    PASS  drc          3 of 3 items passed, 1992 s
    PASS  clocks       16 of 16 items passed, 3481 s
    PASS  sdc          23 of 23 items passed, 3486 s
    SIGNOFF PASS otr_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top
   * - setup slack, ``func`` SS
     - +36.7 ps
     - +38.5 ps (est.)
   * - hold slack, FF
     - +13.1 ps
     - +7.0 ps (est.)
   * - power at TT, workload
     - 19.44 mW (est.)
     - 198.5 mW (est.), clock 6.4 mW
   * - static drop
     - 0.55%
     - 1.80%
   * - port skew, clock slew at TT
     - 19.4 ps, 36.2 ps
     - 31.6 ps, 36.0 ps
   * - worst slew at SS
     - within 320 ps
     - 193.3 ps
   * - die
     - 90.3 x 91.3 um, 8,240 um2
     - 262.8 x 417.4 um, 109,683 um2, 1.59
   * - placed cells, cell area
     - 21,764, 3,102 um2
     - 78,461, 13,941 um2
   * - line and branch coverage
     - 100%, 97.7%
     - 99.9%, 98.8%
   * - mutants caught, all and control
     - 86.7%, 95.0%
     - 93.3%, 90.0%

The top's hold buffers are 986 (``make hold-buffers`` on the same layout in a scratch
build), 34 more than in release 1.3. Flat timing met setup and hold and every budget.

Release runs
~~~~~~~~~~~~

With the record renewed from those runs (``runs/signoff.csv``, commit de79f57), both levels
were taken through ``signoff run signoff/NAME.toml --release`` in the same clone, one at a
time, each with its own ``--out``::

    SIGNOFF PASS otr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS otr_top: 31 passed; not applicable: frozen, antenna, faults

The record check passed at both (28 and 27 items). Both levels are signed off under the
release bars.

Revised benches
~~~~~~~~~~~~~~~

The commits from 14d4a86 to 1d3df17 change the benches and documents, not the RTL,
constraints or layout scripts. The top bench holds the APB answer to 16 ``pclk`` cycles
exactly (it had allowed 18) and streams one ID with each pair of requests answered later
one first. The bank bench checks the specification's new bound on how often a waiting response is passed over
(260 cycles, where the bench had 128 without the arrivals) and ends ``+test=full`` with a
lap of the round robin. A clean clone of commit 1d3df17, built as above, ran
``make signoff SIGNOFF_FLAGS=--record`` in 5,816 s with exit 0. Both final DEFs are the
same as commit 678b285's, every figure of the record is unchanged, and the record gained
three bench figures::

    SIGNOFF PASS otr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS otr_top: 30 passed; not applicable: frozen, antenna, faults, record
    flat_timing: slack PASS, worst setup 0.0275 ns, worst hold 0.0053 ns
    flat_timing: budget PASS, 0 bank pins outside their windows in func slow, func fast, shift slow, shift fast
    otr_bank,bench_round_robin_wait_max_cycles,182
    otr_top,bench_single_id_swapped_b_per_cycle,0.5
    otr_top,bench_single_id_swapped_read_beats_per_cycle,0.667

Coverage and mutant scores are those of the table above. With the record renewed from
this run (commit 12ca8e1), both levels were taken through ``--release`` in the same clone,
one at a time, each with its own ``--out``::

    SIGNOFF PASS otr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS otr_top: 31 passed; not applicable: frozen, antenna, faults

The record check passed at both (29 items each).

Release 1.3
-----------

Release 1.3 is built from commit bcd8236. It mends three faults of release 1.2 in the RTL
(the bank's chain hand-over, strays in the sweep and the APB result crossing) and lays
both levels out again (*Release 1.3: chain hand-over, strays in the sweep and the APB
result*).

Clean sign-off with the record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit bcd8236 in a folder of its own, built with ``env -i`` (no
``FLOW_HOME``) and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--record``: both levels
from synthesis to GDS in 5.5 minutes, with the same final DEF at both levels as the
scratch runs that chose the layout, then the whole sign-off at the bank (4.5 minutes) and at
the top (44 minutes), the drop split and the project's checks. It took 4,621 s and ended
with exit 0::

    SIGNOFF PASS otr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS otr_top: 30 passed; not applicable: frozen, antenna, faults, record
    check_ir_split: VDD bank 0.32 % + top 1.80 % = 2.12 % (at most 3.0 %) PASS
    check_ir_split: VSS bank 0.55 % + top 1.76 % = 2.31 % (at most 3.0 %) PASS
    check_floorplan otr_bank: PASS (0 misses)
    check_floorplan otr_top: PASS (0 misses)
    check_flow: PASS, otr_bank
    check_flow: PASS, otr_top
    Verdict: EQUIVALENT (exit 0)          (both levels' routed netlists)
    clock_arrival: PASS
    flat_timing: slack PASS, worst setup 0.0275 ns, worst hold 0.0027 ns
    flat_timing: budget PASS, 0 bank pins outside their windows in func slow, func fast, shift slow, shift fast

with each bad case failing as it must. Lines of the top's run::

    PASS  bench        16 of 16 items passed, 121 s
    PASS  slack        42 of 42 items passed, 350 s
    PASS  gatesim      24 of 24 items passed, 539 s
    PASS  power        4 of 4 items passed, 765 s
            note: each otr_bank counts with the 19.44 mW of its own run
    PASS  ir           2 of 2 items passed, 1038 s
    PASS  mutants      2 of 2 items passed, 1250 s
    PASS  drc          3 of 3 items passed, 1719 s
    PASS  clocks       16 of 16 items passed, 2623 s
    PASS  sdc          23 of 23 items passed, 2630 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS otr_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top
   * - setup slack, ``func`` SS
     - +36.7 ps
     - +39.5 ps (est.)
   * - hold slack, FF
     - +13.1 ps
     - +7.0 ps (est.)
   * - power at TT, workload
     - 19.44 mW (est.)
     - 198.5 mW (est.), clock 6.4 mW
   * - static drop
     - 0.55%
     - 1.80%
   * - port skew, clock slew at TT
     - 19.4 ps, 36.2 ps
     - 31.6 ps, 36.0 ps
   * - worst slew at SS
     - within 320 ps
     - 193.3 ps
   * - die
     - 90.3 x 91.3 um, 8,240 um2
     - 262.8 x 417.4 um, 109,683 um2, 1.59
   * - placed cells, cell area
     - 21,764, 3,102 um2
     - 78,427, 13,939 um2
   * - line and branch coverage
     - 100%, 97.7%
     - 99.9%, 98.8%
   * - mutants caught, all and control
     - 86.7%, 95.0%
     - 93.3%, 90.0%

The top's hold buffers were 952 (``make hold-buffers`` on the same layout in a scratch
build), against 915 in release 1.2. Flat timing met setup and hold and every budget, but its
worst hold, +2.7 ps at upstream inputs, is under the 5 ps of release 1.2, an open item.

Release runs
~~~~~~~~~~~~

With the record renewed from those runs (``runs/signoff.csv``, commit c3f1c12), both levels
were taken through ``signoff run signoff/NAME.toml --release`` in the same clone, one at a
time, each with its own ``--out``::

    SIGNOFF PASS otr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS otr_top: 31 passed; not applicable: frozen, antenna, faults

The record check passed at both (28 and 27 items). Both levels are signed off under the
release bars.

Release 1.2
-----------

Release 1.2 is built from commit 49ba134. Its RTL, constraints and bank layout are those
of release 1.1, apart from the bank's RTL assertions, which are checked from the first
reset cycle on and synthesize to the same netlist. The top's clock tree, hold repair and
CPU bus drive changed, and the routed top mends its bank output budgets (*Top: clock
schedule and hold repair*, runs 8 to 11). A first build from commit 00d5de6 missed the
top's hold and power targets; its runs follow under Release 1.2, first build.

Clean sign-off with the record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit 49ba134 in a folder of its own, built with ``env -i`` (no
``FLOW_HOME``) and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--record``: both levels
from synthesis to GDS in 6 minutes, with the same final DEF as ``build/`` at both levels,
then the whole sign-off at the bank (4.5 minutes) and at the top (46 minutes), each into
its own folder, the drop split and the project's checks. It took 4,933 s (82 minutes) and ended with
exit 0::

    SIGNOFF PASS otr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS otr_top: 30 passed; not applicable: frozen, antenna, faults, record
    check_ir_split: VDD bank 0.44 % + top 1.80 % = 2.24 % (at most 3.0 %) PASS
    check_ir_split: VSS bank 0.58 % + top 1.80 % = 2.38 % (at most 3.0 %) PASS
    check_floorplan otr_bank: PASS (0 misses)
    check_floorplan otr_top: PASS (0 misses)
    check_flow: PASS, otr_bank
    check_flow: PASS, otr_top
    Verdict: EQUIVALENT (exit 0)          (both levels' routed netlists)
    clock_arrival: PASS
    flat_timing: slack PASS, worst setup 0.0399 ns, worst hold 0.0076 ns
    flat_timing: budget PASS, 0 bank pins outside their windows in func slow, func fast, shift slow, shift fast

with each bad case failing as it must. Lines of the top's run::

    PASS  bench        16 of 16 items passed, 108 s
    PASS  slack        42 of 42 items passed, 328 s
    PASS  gatesim      24 of 24 items passed, 543 s
    PASS  power        4 of 4 items passed, 764 s
            note: each otr_bank counts with the 19.47 mW of its own run
    PASS  ir           2 of 2 items passed, 994 s
    PASS  mutants      2 of 2 items passed, 1316 s
    PASS  drc          3 of 3 items passed, 1687 s
    PASS  clocks       16 of 16 items passed, 2777 s
    PASS  sdc          23 of 23 items passed, 2784 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS otr_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top
   * - setup slack, ``func`` SS
     - +27.8 ps
     - +30.7 ps (est.)
   * - hold slack, FF
     - +13.6 ps
     - +5.6 ps (est.), an APB data input into the quota block's limit register; +6.8 ps on ``clk`` paths
   * - port registers from the mean clock arrival (limit 45.5 ps)
     - 
     - 28.8 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 
     - 40.0 ps
   * - static drop VDD, VSS
     - 0.44%, 0.58%
     - 1.80%, 1.80% (est.)
   * - power at TT on the workload
     - 19.47 mW (est.)
     - 200.9 mW (est.), 7.5 mW of it in the clock tree
   * - cell area
     - 3,051 um\ :sup:`2`
     - 14,031 um\ :sup:`2`
   * - lines, branches
     - 100%, 97.5%
     - 99.9%, 98.6%
   * - mutants, all / control
     - 86.7% / 95%
     - 90% / 85%

``make handoff`` then ran in the same clone in 51 s and wrote the views of both levels
into ``build/handoff``; the top's CPU bus pin order equals the committed one.

Release runs
~~~~~~~~~~~~

With the record renewed from those runs (``runs/signoff.csv``, commit a62b6c6), both levels
were taken through ``signoff run signoff/NAME.toml --release`` on the same layouts in
``build/``, which equal the clone's byte for byte, one at a time, each with its own
``--out``. The bank's (``build/signoff/otr_bank.release_final``, 4.5 minutes, run while the
clone built its layouts, since the bank's layout and record were unchanged)::

    PASS  slack        36 of 36 items passed, 65 s
    PASS  ir           2 of 2 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 265 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS otr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's first release run was ended by the out-of-memory killer five minutes in, while
the clone's flat timing and checks ran beside it; it was started again alone, with the
same command line and folder. The top's (``build/signoff/otr_top.release_final``, 48 minutes)::

    PASS  slack        42 of 42 items passed, 347 s
    PASS  power        4 of 4 items passed, 718 s
    PASS  ir           2 of 2 items passed, 963 s
    PASS  drc          3 of 3 items passed, 1656 s
    PASS  clocks       16 of 16 items passed, 2857 s
    PASS  sdc          23 of 23 items passed, 2865 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS otr_top: 31 passed; not applicable: frozen, antenna, faults

Both levels are signed off under the release bars, with the figures above.

Release 1.2, first build
------------------------

The first build of release 1.2, from commit 00d5de6, had the clock schedule, scan order,
hold repair to 6 ps after the tree and the clock buffers kept off the strips' outer rows,
with the CPU bus at drive 8. It was signed off at both levels, with the top's hold at FF
(+4.5 ps) and power (202.7 mW) short of the release's targets.

Clean sign-off with the record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit 804fc32 in a folder of its own, built with ``env -i`` (no
``FLOW_HOME``) and an empty HOME, ran ``make layout`` in 11 minutes and gave the same
final DEF as ``build/`` at both levels. It was brought to commit 00d5de6, and
``make signoff SIGNOFF_FLAGS=--record`` then rebuilt the top from its clock tree stage
and ran the whole sign-off at the bank and then at the top, each into its own folder,
and the project's checks. The bank's run passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        13 of 13 items passed, 115 s
    PASS  slack        36 of 36 items passed, 120 s
    PASS  power        3 of 3 items passed, 311 s
    PASS  ir           2 of 2 items passed, 425 s
    PASS  mutants      2 of 2 items passed, 439 s
    SIGNOFF PASS otr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run was ended six minutes in by the kernel's out-of-memory killer, because two
partial sign-off runs of trial layouts shared the machine with it. ``make signoff`` went on
with the project's checks, which all passed, except the drop split, which had no top
report to read::

    check_floorplan otr_bank: PASS (0 misses)
    check_floorplan otr_top: PASS (0 misses)
    check_flow: PASS, otr_bank
    check_flow: PASS, otr_top
    Verdict: EQUIVALENT (exit 0)          (both levels' routed netlists)
    clock_arrival: PASS
    flat_timing: slack PASS, worst setup 0.0407 ns, worst hold 0.0052 ns
    flat_timing: budget PASS, 0 bank pins outside their windows in func slow, func fast, shift slow, shift fast

with each bad case failing as it must. The top's whole run was then started again alone
in the same clone, with the same command line (``signoff run signoff/otr_top.toml
--record``, empty HOME), while the last of the checks ran beside it, and the drop split
after it::

    PASS  bench        16 of 16 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  electrical   13 of 13 items passed, 469 s
    PASS  slack        42 of 42 items passed, 567 s
    PASS  gatesim      24 of 24 items passed, 700 s
    PASS  power        4 of 4 items passed, 1106 s
            note: each otr_bank counts with the 19.47 mW of its own run
    PASS  ir           2 of 2 items passed, 1532 s
    PASS  mutants      2 of 2 items passed, 1733 s
    PASS  drc          3 of 3 items passed, 2217 s
    PASS  clocks       16 of 16 items passed, 3367 s
    PASS  sdc          23 of 23 items passed, 3375 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS otr_top: 30 passed; not applicable: frozen, antenna, faults, record
    check_ir_split: VDD bank 0.44 % + top 1.80 % = 2.24 % (at most 3.0 %) PASS
    check_ir_split: VSS bank 0.58 % + top 1.80 % = 2.38 % (at most 3.0 %) PASS

The top's run took 3,391 s. ``make signoff`` had taken 3,668 s up to its end, without a
top run that finished. Its figures and items:

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top
   * - setup slack, ``func`` SS
     - +27.8 ps
     - +28.7 ps (est.), ``s_axi_arvalid`` into the upstream AR skid's clock gate
   * - hold slack, FF
     - +13.6 ps
     - +4.5 ps (est.), a scan input of the arbiter's write response buffers
   * - port registers from the mean clock arrival (limit 45.5 ps)
     - 
     - 27.5 ps at SS, 20.8 ps at FF
   * - static drop VDD, VSS
     - 0.44%, 0.58%
     - 1.80%, 1.80% (est.)
   * - power at TT on the workload
     - 19.47 mW (est.)
     - 202.7 mW (est.), 7.5 mW of it in the clock tree
   * - cell area
     - 3,051 um\ :sup:`2`
     - 14,264 um\ :sup:`2`
   * - lines, branches
     - 100%, 97.5%
     - 99.9%, 98.6%
   * - mutants, all / control
     - 86.7% / 95%
     - 90% / 85%

``make handoff`` then ran in the same clone in 71 s and wrote the views of both levels
into ``build/handoff``; the top's CPU bus pin order equals the committed one.

Release runs
~~~~~~~~~~~~

With the record renewed from those runs (``runs/signoff.csv``, commit 66ea784), both levels
were taken through ``signoff run signoff/NAME.toml --release`` on the same layouts in
``build/``, which equal the clone's byte for byte, one at a time, each with its own
``--out``. The bank's (``build/signoff/otr_bank.release``, 6 minutes)::

    PASS  slack        36 of 36 items passed, 86 s
    PASS  mutants      2 of 2 items passed, 305 s
    PASS  ir           2 of 2 items passed, 335 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS otr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's (``build/signoff/otr_top.release``, 55 minutes)::

    PASS  slack        42 of 42 items passed, 418 s
    PASS  power        4 of 4 items passed, 924 s
    PASS  ir           2 of 2 items passed, 1239 s
    PASS  drc          3 of 3 items passed, 2030 s
    PASS  clocks       16 of 16 items passed, 3093 s
    PASS  sdc          23 of 23 items passed, 3097 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS otr_top: 31 passed; not applicable: frozen, antenna, faults

Both levels are signed off under the release bars, with the figures above.

Release 1.1
-----------

Release 1.1 is built from commit dc89d05 and is signed off at both levels. Its RTL,
constraints and layouts are those of release 1.0. What changed is the bank's testbench:
the bank is now judged by a bench at its own ports (*Bank: whole sign-off of the routed
bank*, section The bank's own bench), and its power by that bench's workload.

Clean sign-off with the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit 55f7fa3 in a folder of its own, with an empty HOME, was built
with ``make layout`` in 11 min 37 s. It gave the same final DEF and netlist as the build in
``build/`` at both levels, byte for byte. The clone was then brought to commit dc89d05,
which changes only the run record and its notes, and ``make signoff
SIGNOFF_FLAGS=--release`` ran the whole sign-off at the bank and then at the top under
the release bars, each into its own folder (``build/signoff/otr_bank`` and
``build/signoff/otr_top``), then the project's checks. Its layout step ran no stage.
It took 8,139 s (2 h 16 min) and ended with exit 0::

    SIGNOFF PASS otr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS otr_top: 31 passed; not applicable: frozen, antenna, faults
    check_ir_split: VDD bank 0.44 % + top 1.88 % = 2.33 % (at most 3.0 %) PASS
    check_ir_split: VSS bank 0.58 % + top 1.86 % = 2.44 % (at most 3.0 %) PASS
    flat_timing: slack PASS, worst setup 0.0399 ns, worst hold 0.0027 ns
    flat_timing: budget PASS, 0 bank pins outside their windows in func slow, func fast, shift slow, shift fast

``lock`` passed at both levels. The bank's run took 10 minutes and the top's 74. Lines of the bank's run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        13 of 13 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  slack        36 of 36 items passed, 151 s
    PASS  gatesim      20 of 20 items passed, 425 s
    PASS  power        3 of 3 items passed, 495 s
    PASS  mutants      2 of 2 items passed, 532 s
    PASS  ir           2 of 2 items passed, 575 s
    PASS  record       24 of 24 items passed, 0 s

and of the top's::

    PASS  slack        42 of 42 items passed, 802 s
    PASS  power        4 of 4 items passed, 1258 s
            note: each otr_bank counts with the 19.47 mW of its own run
    PASS  ir           2 of 2 items passed, 1730 s
    PASS  mutants      2 of 2 items passed, 1745 s
    PASS  drc          3 of 3 items passed, 2637 s
    PASS  sdc          23 of 23 items passed, 4452 s
    PASS  levels       1 of 1 items passed, 0 s
            pass otr_bank: build/signoff/otr_bank/report.json says PASS
    PASS  record       22 of 22 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top
   * - setup slack, ``func`` SS
     - +27.8 ps
     - +30.6 ps (est.)
   * - hold slack, FF
     - +13.6 ps
     - +6.2 ps (est.)
   * - static drop VDD, VSS
     - 0.44%, 0.58%
     - 1.88%, 1.86% (est.)
   * - power at TT on the workload
     - 19.47 mW (est.)
     - 201.5 mW (est.)
   * - lines, branches
     - 100%, 100%
     - 99.9%, 98.6%
   * - mutants, all / control
     - 86.7% / 95% (26 of 30, 19 of 20)
     - 90.0% / 85%

The record of both levels was renewed before the run by partial runs with ``--record``
(the bank's bench and power, the top's power), because the sign-off command refuses
``--record`` together with ``--release``. Whole runs with ``--record`` were not made for
this release. The top's power on this run, 201.5 mW, lies 1.6% above the recorded
198.5 mW, which still counted the banks at their earlier 19.09 mW, within the record's
tolerance.

``make handoff`` then ran in the same clone in 107 s, with no layout stage, and wrote the
views of both levels into ``build/handoff``: GDS, netlist, SPEF, LEF, Liberty at SS, TT
and FF, the constraints of each mode, and the top's CPU bus pin order, which equals the
committed one.

Release 1.0
-----------

Release 1.0 is built from commit 89157f4. Its RTL is the one frozen at commit 57f2267.
The bank's layout is unchanged since commit f225384, and the top's is the one of commit
ef0cc7d (*Top: static drop at the ends of the M5 pattern*). The design is not signed
off: the bank's mutant score stays under its bar, and the top's levels check follows
the bank's open verdict. Every other check passes at both levels.

Release runs
~~~~~~~~~~~~

Both levels were taken through ``signoff run signoff/NAME.toml --release`` on the final
layouts in ``build/``, one at a time, each with its own ``--out``. A release run applies
every check of a whole run, compares the figures with ``runs/signoff.csv``, and fails
on any open item.

Bank (``-j 6``, 23 minutes)::

    FAIL  mutants      1 of 2 items passed, 1357 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL otr_bank (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``-j 8``, 104 minutes, the drop runs' layout)::

    PASS  slack        42 of 42 items passed, 952 s
    PASS  ir           2 of 2 items passed, 2668 s
    PASS  drc          3 of 3 items passed, 6019 s
    PASS  mutants      2 of 2 items passed, 6052 s
    PASS  sdc          23 of 23 items passed, 6120 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail otr_bank: build/signoff/otr_bank.release/report.json says FAIL [open: the bank's whole run on its current GDS is OPEN, on its mutant score alone (otr_bank:mutants:all)]
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL otr_top (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, faults

The top's figures from this run, all within the record's tolerance:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` SS / TT / FF
     - +30.6 / +159.9 / +235.4 ps (est.)
   * - hold slack, ``func`` SS / TT / FF
     - +24.1 / +11.7 / +6.2 ps (est.)
   * - setup slack, ``shift`` SS
     - +386.6 ps (est.)
   * - clock latency, skew, port skew, clock slew
     - 370 ps, 23.8 ps, 9.7 ps, 38.3 ps
   * - static drop VDD, VSS
     - 1.88%, 1.85% (est.)
   * - power at TT on the workload
     - 198.5 mW, the banks at 19.09 mW each (est.)
   * - cells (synthesis, top level / all levels)
     - 55,224 / 200,803
   * - die, height over width, cell area, utilisation
     - 108,984 um\ :sup:`2`, 1.60, 14,298 um\ :sup:`2`, 74.3%
   * - DRC and router violations
     - 0 and 0 (DRC on 227 of 1,134 windows, 110,538 markers in 17 rules that stock
       blocks break too, not judged)
   * - mutants, all / control (top's own draw)
     - 90.0%, passed; line and branch coverage 99.9% and 98.6%

Every other check of the two runs passed, the constraint audit (``clocks``, ``sdc``,
``constrained``, ``exceptions``) and LVS included. The verdicts are the expected ones
for the two open items in ``signoff/pending``, and nothing else failed.

Clean sign-off
~~~~~~~~~~~~~~

A clean checkout of commit 89157f4 in a folder of its own, with an empty HOME, was built
and signed off in two steps. ``make layout`` (both levels to GDS from the RTL) took 1,537 s
and gave the same final DEF and netlist as the build in ``build/`` at both levels, byte
for byte. ``make signoff`` then took 10,118 s (2 h 49 min) and ended with exit 0::

    SIGNOFF OPEN otr_bank (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN otr_top (not signed off): 29 passed; open: levels; not applicable: lock, frozen, antenna, faults
    check_ir_split: VDD bank 0.44 % + top 1.88 % = 2.32 % (at most 3.0 %) PASS
    check_ir_split: VSS bank 0.58 % + top 1.85 % = 2.43 % (at most 3.0 %) PASS
    flat_timing: slack PASS, worst setup 0.0399 ns, worst hold 0.0027 ns
    flat_timing: budget PASS, 0 bank pins outside their windows in func slow, func fast, shift slow, shift fast
    make signoff exit 0

The floorplan rules, the routed-flow check, the equivalence of both routed netlists with
their RTL, the four-state run, scan shift, SLVT share, latency per bank and every bad
case passed in the same run. The whole runs' figures equal the release runs'.

Three things about this run are noted here:

* ``lock`` is not applicable in the clean checkout, because the locked limits are compared
  from the project's usual place only. The release runs above, made there, passed it.
* The layout step of ``make signoff`` ran the top's flow again from its first stage,
  because the bank's views had just been written again, and gave the same layout.
* A first attempt with ``make -j3 signoff`` failed at once: the flow's own Makefile ran
  two stages of the top at the same time. Its partial top build was deleted before the
  run above, and the flow is now run without ``-j`` (``tools/README.rst``).

``make handoff`` on the same layouts (the build in ``build/``) wrote every view of both
levels into ``build/handoff`` in 11 minutes 41 s, the top's layout step included.
