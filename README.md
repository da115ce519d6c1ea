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

## Release 1.4

Release 1.4 mends three faults of release 1.2 in the RTL, lays both levels out again and
closes every target. One ID streaming reads got 0.4 R beats per cycle, and one-beat writes
0.33 B per cycle, because a bank handed its chain from one tag to the next, and from beat 0
to beat 1, through its head flag and candidate register over three edges. Returns taken at
`m_axi` during the sweep after a core reset were not counted as strays. And a core reset
during a register read could reload the APB result registers on the `pclk` edge that takes
them. Release 1.3 carried these mends but left flat timing's worst hold at +2.7 ps, under
the 5 ps target. Release 1.4 is release 1.3 with the routed top's last hold repair changed,
and flat timing reads +5.3 ps. The figures below come from commit 678b285, whose layouts a clean
clone rebuilt, and from the runs named beside each. The commits after it change the
benches and documents only. A clean clone of commit 1d3df17 rebuilt the same layouts and
gave SIGNOFF PASS at both levels with the same figures, and again under `--release`
(*Releases*, section Revised benches).

**Release 1.4 is signed off at both levels, and every target below is met.** On a clean
clone of commit 678b285 with an empty HOME and no `FLOW_HOME`,
`make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS at `otr_bank` (28 passed) and at
`otr_top` (30 passed), and the project's checks passed: the drop split, the floorplan
rules, the routed-flow check, the equivalence of both routed netlists with their RTL, the
clock schedule, the four-state run, scan shift, SLVT share, latency per bank and flat
timing, with every bad case failing as it must. `signoff/pending` is empty. Flat timing
meets setup and hold and every bank budget, with its worst hold at +5.3 ps, 0.3 ps over the
target, at two registers of the upstream port.
Runs with `--release` on the same layouts gave SIGNOFF PASS at `otr_bank` (29 passed) and
`otr_top` (31 passed), with the record check passing at both.

What changed since release 1.2:

- The bank loads the response after a granted waiting one, in its tag or its chain's next
  tag, straight into its candidate register, ahead of the head flag, and lets a return for
  the tag that becomes head at the next edge leave on arrival. One ID alone, streaming or
  waiting in its bank, now gets one R beat and one B per cycle. The chain's next response
  takes turns with the round robin pick. The specification's section Bank ports gives the
  new timing.
- A bank counts a return met while it is not ready as stray, so `STRAY_R` and `STRAY_B`
  count every return taken at `m_axi` to a tag that is not live, the sweep included.
- The APB block refuses a request met during the sweep on a level and synchronizer of its
  own, and loads the result registers only with a rising acknowledge, so a transfer that
  a core reset leaves waiting ends with PSLVERR and the registers never change while the
  APB side may take them.
- The bank's final-piece flag comes from its tag table with the ID, instead of 64 flops,
  which keeps the bank at 2,829 um2 of cells. Its core is drawn 1.01 times as tall as it
  is wide, 334 rows as before, and the die is 90.3 x 91.3 um; the top is 262.8 x 417.4 um.
- The top's tree builder has BUFx8 and BUFx10 besides BUFx12f and BUFx16f, which it needs
  to build the clock schedule's leads on this netlist.
- Each bank's ready and stray outputs get a delay cell on the top's side, which keeps the
  pair taps' hold demand on them within the bank's 20 ps budget.
- The routed top's last hold repair takes the data inputs' minimum delay 10 ps early and
  mends only the ends that then miss 5 ps, keeping 30 ps of setup. Flat timing counts the
  input budgets from the mean of all registers, which the banks' earlier registers put
  about 9 ps before the top's own mean at FF, so it reads input hold that much worse than
  the top's own timing. The repair added 34 hold buffers (986 in all).
- The bank output budget mend of release 1.2 (`flow/otr_top/bank_budgets.tcl`) is no longer
  part of the flow: this layout has no bank output over its budget. The script runs at
  commit 49ba134, whose layout needed it.
- New tests, each seen to fail on release 1.2's RTL: the top bench's one-ID rates in
  `+test=spaced`, the sweep strays in `+test=core_reset`, the bank bench's held chains and
  chain turns in `+test=latency`, and the APB crossing bench (`make apb-crossing`), which
  sweeps the `pclk` phase at 5, 8 and 40 ns.

Since the layout of commit 678b285 the benches check three things more closely. The top
bench holds the APB answer to the interface's 16 `pclk` cycles (it had allowed 18) and
streams one ID whose pairs come back later one first, so that each earlier response
leaves on arrival and the later one waits three cycles (0.667 R beats and 0.500 B per
cycle, as the specification's Release rules give). The bank bench holds a waiting
response to the specification's new bound of 260 cycles passed over, where its own 128
had left out the arrivals that take turns, and a directed lap of the round robin reaches
182.

The work is recorded in the run records *Release 1.3: chain hand-over, strays in the sweep
and the APB result* and *Top: input hold in flat timing*, and in *Releases*, sections
Release 1.3 and Release 1.4, all in `runs/`.

## Targets of release 1.4

| target | bar | release 1.2 | release 1.3 | release 1.4 | run |
|---|---|---|---|---|---|
| one ID alone, R beats per cycle (2-beat, 16-beat reads) | at least 0.98 | 0.400, 0.400 | 1.000, 1.000 | 1.000, 1.000 | top's `+test=spaced` |
| one ID alone, B per cycle | at least 0.98 | 0.333 | 1.000 | 1.000 | top's `+test=spaced` |
| one ID in each bank, and its held chain, per cycle | at least 0.98 | not run | 1.000 and 1.000 | 1.000 and 1.000 | top's `+test=spaced` |
| strays counted during the sweep, of 149 taken | 149 and 149 | 86 and 86 | 149 and 149 | 149 and 149 | top's `+test=core_reset` |
| APB result changing near its capture, phases | none | 78 of 91 at 8 ns | none of 183 | none of 183 | `make apb-crossing` |
| top hold buffers (hold repair's) | at most 1,200 | 915 | 952 | 986 | `make hold-buffers` |
| worst hold at FF, top's run | at least +5 ps | +5.6 ps | +7.0 ps | +7.0 ps | top's whole run |
| worst hold at FF, flat | at least +5 ps | +7.6 ps | +2.7 ps (est.), missed | +5.3 ps (est.) | flat timing |
| worst setup at SS, func, top's run | at least +25 ps | +30.7 ps | +39.5 ps | +38.5 ps | top's whole run |
| worst setup at SS, func, flat | at least +25 ps | +39.9 ps | +27.5 ps (est.) | +27.5 ps (est.) | flat timing |
| worst setup and hold, bank | met | +27.8 / +13.6 ps | +36.7 / +13.1 ps | +36.7 / +13.1 ps | bank's whole run |
| top's power at TT, workload | under 201.5 mW | 200.9 mW | 198.5 mW (est.) | 198.5 mW (est.) | top's whole run |
| static drop, bank and top together, VDD / VSS | 3% | 2.24% / 2.38% | 2.12% / 2.31% (est.) | 2.12% / 2.31% (est.) | `check_ir_split.py` |
| bank pins outside their windows | 0 | 0 | 0 | 0, both modes, SS and FF, every bank | flat timing |
| request and release latency | at most 7 cycles | 6 and 6 | 6 and 6 | 6 and 6 | top's `+test=latency` |
| sign-off | SIGNOFF PASS at both levels | PASS, PASS | PASS, PASS | PASS, PASS | clean clone |

Figures marked (est.) rest on the register files' typical-only timing view or on the
specification's power estimates for them, and are estimates. The release 1.3 column comes
from the clean clone of commit bcd8236.

The bank's mend costs no power that the figures show: each bank draws 19.44 mW on its own
workload (19.47 mW in release 1.2), and the top with its banks 198.5 mW, of which the tree
takes 6.4 mW (7.5 mW). The bank's setup rose to +36.7 ps with its new layout. Every group of
the clock schedule is inside its window.

## Targets and results

Figures from the whole runs of the clean clone of commit 678b285 (*Releases*, section
Release 1.4), with flat timing and the project's checks from the same clone.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 909 ps | setup: bank +36.7 ps, top +38.5 ps; flat +27.5 ps (est.) | whole runs, flat timing |
| hold at FF | >= 0 | bank +13.1 ps, top +7.0 ps; flat +5.3 ps (est.) | whole runs, flat timing |
| bank port budgets in all eight placements | inside the windows | 0, both modes, SS and FF, every bank | flat timing |
| sustained rate, AR / AW / R / W | one per cycle | 1.000 / 1.000 / 1.000 / 1.000 | top's `+test=workload` |
| rate of one ID alone, R / B | one per cycle | 1.000 / 1.000, in every bank, streaming and waiting | top's `+test=spaced` |
| request and release latency, any bank | <= 7 cycles | 6 and 6 in every bank; 2 and 3 at the bank's own ports | top's and bank's `+test=latency` |
| slew at SS (CPU bus included) | <= 320 ps | at most 193.3 ps | top's whole run |
| static IR drop, bank / top / sum | 1.0% / 2.0% / 3% | VDD 0.32% / 1.80% / 2.12%, VSS 0.55% / 1.76% / 2.31% (est.) | whole runs, `check_ir_split.py` |
| SLVT share | <= 25% | 0% at both levels | `check_slvt.py` |
| outline, top | <= 110,000 um2, 1.5 to 1.7 | 262.8 x 417.4 um, 109,683 um2, 1.59 | top's whole run |
| outline, bank | <= 8,300 um2 | 90.3 x 91.3 um, 8,240 um2 | bank's whole run |
| cells | about 275,000 as placed | 252,573 placed (78,461 in the top, 21,764 in each bank), without fillers, taps and decaps; 203,498 synthesized | `check_slvt.py` |
| power at TT, workload | | top 198.5 mW with each bank at 19.44 mW on its own workload (est.) | whole runs |
| line and branch coverage, bank / top | 90% | 100% and 97.7% / 99.9% and 98.8% | whole runs |
| mutants caught, bank / top | 85% | 86.7% (own bench) / 93.3% | whole runs |

Figures marked (est.) are estimates, as above.

## Building and testing

The test command, which CI runs, is

    make test

It runs the APB crossing bench and the sign-off command's lock, design, bench, coverage
and mutant checks at both levels, takes both levels through routing to GDS (the bank first,
since the top places its views), runs the early sign-off on each placed level, the
floorplan rules, the routed-flow check against the pending list, the equivalence of each
routed netlist with its RTL, the top's clock schedule, and the project's own checks
(four-state run, scan shift, SLVT share, latency per bank). A clean run of `.ci/run` with an empty HOME took 30 minutes on this
15-core machine at commit a71b58e. Other targets:

| target | what it does |
|---|---|
| `make apb-crossing` | the APB block alone with the top's reset stages, a core reset landing near the edge that takes the result registers, the `pclk` phase swept at 5, 8 and 40 ns (also in CI) |
| `make model` | the Murphi models of the ordering protocol and the bank pipeline (needs the `rumur` package) |
| `make otr_bank`, `make otr_top` | synthesis and layout of one level |
| `make early` | `signoff run --early` on each placed level |
| `make signoff` | both levels to GDS, the whole sign-off run at the bank and then the top, the drop split of both levels and the project's checks (outside CI; on a clean checkout of commit 1d3df17 it took 97 minutes, of which about 7 for `make layout`, 6.5 for the bank's run, 57 for the top's and 27 for the checks); `SIGNOFF_FLAGS=--release` applies the release bars |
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
