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

## Release 1.1

**Release 1.1 is signed off at both levels.** `make signoff SIGNOFF_FLAGS=--release` on a
clean clone of commit dc89d05, with an empty HOME, ended in SIGNOFF PASS at `otr_bank` and
at `otr_top` under the release bars, and every project check passed: the drop split, the
floorplan rules, the routed-flow check, the equivalence of both routed netlists with their
RTL, the four-state run, scan shift, SLVT share, latency per bank and flat timing of both
levels, with every bad case failing as it must. `signoff/pending` is empty. The clone was
built with `make layout` at commit 55f7fa3 and brought to commit dc89d05, which changes
only the run record and its notes, before `make signoff`, whose layout step then ran no
stage. The run and its durations are in `runs/release.rst`, and `make handoff` was run in
the same clean clone. Release 1.1 is the commit that adds this note, and the commits after
dc89d05 add records and documents only.

Nothing of the sign-off is open. Not done for this release: whole runs with `--record`
at either level, since the sign-off command refuses `--record` with `--release`. The
record was renewed by partial runs before the release runs instead.

The design files are those of commit dc89d05. The RTL is the one frozen at commit 57f2267,
the bank's layout that of commit f225384 and the top's that of commit ef0cc7d, which the
clean clone rebuilt byte for byte (same DEF and netlist at both levels). Nothing in the
RTL, the constraints or the layouts changed since release 1.0. What changed:

- The bank has a testbench of its own at its ports, written from the specification's new
  section Bank ports, which gives every bank output cycle by cycle. It judges the bank:
  100% of lines and branches, gate-level runs on both netlists, and 26 of 30 mutants of the
  same draw (86.7%, bar 85%; 25 of 30 through the top's ports in 1.0) and 19 of 20 in
  control logic. The four survivors and their reasons are in `runs/otr_bank_signoff.rst`.
  The top's bench still tests all eight banks where they stand.
- The bank's power now comes from that bench's workload run, which sends the bank 0.125
  requests of each kind per cycle, the share of one bank in the top's workload: 19.47 mW
  (19.09 mW on the top's workload), so the top reads 201.5 mW (198.5 mW in 1.0).
- `make layout` on a current build runs no stage at either level (9 s): the bank's
  abstract views and the GDS merge are redone only when their inputs change in content.

## Targets and results

Figures from the release runs of `make signoff` on the clean clone of commit dc89d05, and
flat timing and the project's checks from the same `make signoff`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 909 ps | setup: bank +27.8 ps, top +30.6 ps; flat +39.9 ps (est.) | release runs, flat timing |
| hold at FF | >= 0 | bank +13.6 ps, top +6.2 ps; flat +2.7 ps (est.) | release runs, flat timing |
| bank port budgets in all eight placements | inside the windows | 0 pins outside, both modes, SS and FF, every bank | flat timing |
| sustained rate, AR / AW / R / W | one per cycle | 1.000 / 1.000 / 0.999 / 1.000 | top's `+test=workload` |
| request and release latency, any bank | <= 7 cycles | 6 and 6 in every bank; 2 and 3 at the bank's own ports | top's and bank's `+test=latency` |
| slew at SS (CPU bus included) | <= 320 ps | at most 176.5 ps | top's release run |
| static IR drop, bank / top / sum | 1.0% / 2.0% / 3% | VDD 0.44% / 1.88% / 2.33%, VSS 0.58% / 1.86% / 2.44% (est.) | release runs, `check_ir_split.py` |
| SLVT share | <= 25% | 0% at both levels | `check_slvt.py` |
| outline, top | <= 110,000 um2, 1.5 to 1.7 | 261.1 x 417.4 um, 108,984 um2, 1.60 | top's release run |
| outline, bank | <= 8,300 um2 | 89.4 x 91.3 um, 8,161 um2 | bank's release run |
| cells | about 275,000 as placed | 253,172 placed (79,900 in the top, 21,659 in each bank), without fillers, taps and decaps; 200,803 synthesized | `check_slvt.py`, top's release run |
| power at TT, workload | | top 201.5 mW with each bank at 19.47 mW on its own workload (est.) | release runs |
| top hold buffers | | 3,507 (from 12,335 on the earlier outline) | `make hold-buffers` |
| line and branch coverage, bank / top | 90% | 100% and 100% / 99.9% and 98.6% | release runs |
| mutants caught, bank / top | 85% | 86.7% (own bench) / 90.0% | release runs |

Figures marked (est.) rest on the register files' typical-only timing view or on the
specification's power estimates for them, and are estimates.

## Building and testing

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both
levels, takes both levels through routing to GDS (the bank first,
since the top places its views), runs the early sign-off on each placed level, the
floorplan rules, the routed-flow check against the pending list, the equivalence of each
routed netlist with its RTL, and the project's own checks (four-state run, scan shift,
SLVT share, latency per bank). A clean run with an empty HOME took 34 minutes on this
15-core machine at commit e753ba5. Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the ordering protocol and the bank pipeline (needs the `rumur` package) |
| `make otr_bank`, `make otr_top` | synthesis and layout of one level |
| `make early` | `signoff run --early` on each placed level |
| `make signoff` | both levels to GDS, the whole sign-off run at the bank and then the top, the drop split of both levels and the project's checks (outside CI, 2 h 16 min on a clean checkout after 12 min of `make layout`); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make flat-timing` | flat timing of both levels and the bank port budgets in every placement (outside CI, about 25 minutes) |
| `make handoff` | for both levels GDS, netlist, SPEF, LEF, Liberty at SS, TT and FF and the SDC of each mode, and the CPU bus pin order, in `build/handoff` |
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
