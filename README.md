# Popayan-OTR

Popayan-OTR is the outstanding-transaction regulator on one memory port of a phone
application processor. It takes 256-bit AXI4 requests with 11-bit IDs from the system
interconnect at its north edge, limits how many each of 64 masters has open, replaces
each ID by a tag that is unique while the transaction is open, and sends the tagged
requests to the memory controller at its south edge. Read data and write responses come
back in any order and leave in AXI per-ID order with the original ID restored. Eight
hardened bank partitions sit in two mirrored columns around a spine that holds the front
end, the quota table, the response arbiter and the APB block. The design is ASAP7 at
1.1 GHz (909 ps) at SS, 0.63 V, 100 C, with 65 two-port SRAM macros.

![routed top level, cells coloured by unit](runs/otr_top_units.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`,
the integration notes in `doc/integration.rst` and the review table in
`doc/design_review.rst`. Run records are in `runs/`.

## Release 1.2

Release 1.2 changes the top's clock tree, hold repair and CPU bus drive, on the RTL,
constraints and bank layout of release 1.1. The figures below come from commit 49ba134,
whose layouts a clean clone rebuilt byte for byte, and from the runs named beside each.

**Release 1.2 is signed off at both levels and meets its targets.** On a clean clone of
commit 49ba134 with an empty HOME and no `FLOW_HOME`, `make signoff SIGNOFF_FLAGS=--record`
gave SIGNOFF PASS at `otr_bank` (28 passed) and at `otr_top` (30 passed), and every
project check passed: the drop split, the floorplan rules, the routed-flow check, the
equivalence of both routed netlists with their RTL, the clock schedule, the four-state run,
scan shift, SLVT share, latency per bank and flat timing, with every bad case failing as it
must. `signoff/pending` is empty. The runs renewed `runs/signoff.csv`. Runs with `--release` on the same layouts then gave
SIGNOFF PASS at `otr_bank` (29 passed) and `otr_top` (31 passed), with the record check
passing at both.
`make handoff` ran in the clean clone in 51 s. The commits after 49ba134 add records and
documents only. A first build of this release (commit 00d5de6) missed the top's hold
and power targets; the run record *Top: clock schedule and hold repair* gives both builds.

What changed in the top:

- A clock schedule. The registers behind the data inputs, those whose every register lies
  within two logic cells of the port, are built earlier than the rest of the tree: 20 ps
  at SS at the AXI ports, 10 ps at the CPU bus, whose first stages are the tree's farthest
  sinks. Their port buffers are HB4 delay cells. The specification's section Clock
  structure gives the schedule and its reasons, and `make clock-schedule` holds the routed
  top to it at SS and FF.
- Scan chains follow the clock tree's branches, so that a shift path between two leaves
  shares all but their last buffer.
- Hold is repaired after the tree to 8 ps beyond the uncertainty, after global routing only
  where it misses by over 30 ps, and on the routed top to 5 ps where an end still misses.
  A setup round on the routed top aims at 30 ps.
- The tree's buffers stand 3 um inside the core's north and south edges, whose rows read
  the strips' largest static drop.
- The CPU bus's wire drivers and repeaters are drive 4 instead of drive 8, taken down once
  the tree is built. The wire sets most of each hop's slew, and the bus drew a fifth of the
  top's own power.
- Before the final report, the routed top measures each bank output against its budget as
  flat timing does, and swaps the RVT cells on the worst paths of any output over it to
  LVT in place. On this layout that was 29 cells on one path, bank 3's `b_rsp_valid` into
  a clock gate of the pair 1 tap, which a clean run of commit 5625bd8 had found 16.8 ps over
  its budget in flat timing.
- The bank's RTL assertions are checked from the first reset cycle on. `make clean`
  removes the synthesis stamp, `make handoff` writes the mode constraints only when their
  inputs change, and the floorplan check finds the installed flow without `FLOW_HOME`.

The work is recorded in the run record *Top: clock schedule and hold repair*, and the
release runs in *Releases*, section Release 1.2, both in `runs/`.

## Targets of release 1.2

| target | bar | release 1.1 | release 1.2 | run |
|---|---|---|---|---|
| top hold buffers (hold repair's) | at most 1,200 | 3,507 | 915 | `make hold-buffers` |
| all HB delay cells of the top | | 5,261 | 2,941 (1,519 of them port buffers) | `make hold-buffers` |
| worst hold at FF, top's run | at least +5 ps | +6.2 ps | +5.6 ps | top's whole run |
| worst hold at FF, flat | at least +5 ps | +2.7 ps | +7.6 ps (est.) | flat timing |
| worst setup at SS, func, top's run | at least +25 ps | +30.6 ps | +30.7 ps | top's whole run |
| worst setup at SS, func, flat | at least +25 ps | +39.9 ps | +39.9 ps (est.) | flat timing |
| worst setup and hold, bank | unchanged | +27.8 / +13.6 ps | +27.8 / +13.6 ps | bank's run |
| top's power at TT, workload | under 201.5 mW | 201.5 mW | 200.9 mW (est.), 0.66 mW under | top's whole run |
| top's static drop, VDD / VSS | 2.0% | 1.88% / 1.86% | 1.80% / 1.80% (est.) | top's whole run |
| drop, bank and top together | 3% | 2.33% / 2.44% | 2.24% / 2.38% (est.) | `check_ir_split.py` |
| bank pins outside their windows | 0 | 0 | 0, both modes, SS and FF, every bank | flat timing |
| CPU bus | two cycles, slew within 320 ps | two cycles, 176.5 ps | two cycles, at most 183.6 ps anywhere | top's bench, top's whole run |
| SLVT share | at most 25% | 0% | 0% at both levels | `check_slvt.py` |
| sign-off | SIGNOFF PASS at both levels | PASS, PASS | PASS, PASS (also with `--release`) | clean clone, release runs |

Figures marked (est.) rest on the register files' typical-only timing view or on the
specification's power estimates for them, and are estimates.

The top's worst hold in its own run, +5.6 ps, is at an APB data input into the quota
block's limit register; the worst on `clk` paths is +6.8 ps. Of the top's power, the clock
schedule cost the tree 1.5 mW more than release 1.1's and saved 0.43 mW in hold buffers;
drive 4 on the CPU bus saved 1.7 mW. The power gained over release 1.1 is small (0.3%) and
comes from the bus alone. The bank's branch coverage fell from 100% to 97.5%, since the
branch in which its RTL assertions are not yet armed is never taken once a reset has been
seen.

## Targets and results

Figures from the whole runs of the clean clone of commit 49ba134 (*Releases*, section
Release 1.2), with flat timing and the project's checks from the same clone.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 909 ps | setup: bank +27.8 ps, top +30.7 ps; flat +39.9 ps (est.) | whole runs, flat timing |
| hold at FF | >= 0 | bank +13.6 ps, top +5.6 ps; flat +7.6 ps (est.) | whole runs, flat timing |
| bank port budgets in all eight placements | inside the windows | 0, both modes, SS and FF, every bank | flat timing |
| sustained rate, AR / AW / R / W | one per cycle | 1.000 / 1.000 / 0.999 / 1.000 | top's `+test=workload` |
| request and release latency, any bank | <= 7 cycles | 6 and 6 in every bank; 2 and 3 at the bank's own ports | top's and bank's `+test=latency` |
| slew at SS (CPU bus included) | <= 320 ps | at most 183.6 ps | top's whole run |
| static IR drop, bank / top / sum | 1.0% / 2.0% / 3% | VDD 0.44% / 1.80% / 2.24%, VSS 0.58% / 1.80% / 2.38% (est.) | whole runs, `check_ir_split.py` |
| SLVT share | <= 25% | 0% at both levels | `check_slvt.py` |
| outline, top | <= 110,000 um2, 1.5 to 1.7 | 261.1 x 417.4 um, 108,984 um2, 1.60 | top's whole run |
| outline, bank | <= 8,300 um2 | 89.4 x 91.3 um, 8,161 um2 | bank's whole run |
| cells | about 275,000 as placed | 251,043 placed (77,771 in the top, 21,659 in each bank), without fillers, taps and decaps; 200,803 synthesized | `check_slvt.py` |
| power at TT, workload | | top 200.9 mW with each bank at 19.47 mW on its own workload (est.) | whole runs |
| line and branch coverage, bank / top | 90% | 100% and 97.5% / 99.9% and 98.6% | whole runs |
| mutants caught, bank / top | 85% | 86.7% (own bench) / 90.0% | whole runs |

Figures marked (est.) are estimates, as above.

## Building and testing

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both
levels, takes both levels through routing to GDS (the bank first,
since the top places its views), runs the early sign-off on each placed level, the
floorplan rules, the routed-flow check against the pending list, the equivalence of each
routed netlist with its RTL, the top's clock schedule, and the project's own checks
(four-state run, scan shift, SLVT share, latency per bank). A clean run of `.ci/run` with an empty HOME took 27 minutes on this
15-core machine at commit 660b362. Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the ordering protocol and the bank pipeline (needs the `rumur` package) |
| `make otr_bank`, `make otr_top` | synthesis and layout of one level |
| `make early` | `signoff run --early` on each placed level |
| `make signoff` | both levels to GDS, the whole sign-off run at the bank and then the top, the drop split of both levels and the project's checks (outside CI; on a clean checkout of commit 49ba134 it took 82 minutes: 6 of `make layout`, 4.5 for the bank's run, 46 for the top's and about 25 for the checks); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make flat-timing` | flat timing of both levels and the bank port budgets in every placement (outside CI, about 25 minutes) |
| `make handoff` | for both levels GDS, netlist, SPEF, LEF, Liberty at SS, TT and FF and the SDC of each mode, and the CPU bus pin order, in `build/handoff` |
| `make clock-schedule` | the routed top's clock arrival by register group at SS and FF, held to its clock schedule (also in CI) |
| `make pictures`, `make hold-buffers` | unit-coloured pictures of the routed levels; the top's hold buffers by class |

`build/` is the output folder. It may be a link to a cache folder; every result
rebuilds from the committed files.

## Tools

- `signoff` (1.6d), the project's sign-off command, configured in `signoff/`.
- The synthesis, layout, simulation and equivalence tools, OpenROAD and
  OpenROAD-flow-scripts with the ASAP7 platform, as listed with their versions and steps
  in `tools/README.rst`.
- Verilator, Python 3, GNU make, and `rumur` for the models.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two register-file macros |
| `tb/` | the top-level testbench and its transaction model, and the bank's own testbench |
| `model/` | Murphi models |
| `constraints/` | SDC per level, modes `func` and `shift` |
| `flow/` | floorplan, pin, power-grid, scan and clock scripts per level |
| `tools/` | the tool-specific make include, synthesis script and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification and notes |
| `runs/` | run table and records |
