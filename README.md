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

![placed top level](runs/otr_top_placed.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`,
the integration notes in `doc/integration.rst` and the review table in
`doc/design_review.rst`. Run records are in `runs/`.

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size at 909 ps, with
`BANKS` = 8. The bank is routed to a DRC-clean GDS and its whole sign-off run is
OPEN, with static IR drop and mutants pending. The top is placed, not yet through its
clock tree or routing, and has had no whole sign-off run. Flat timing across both
levels, equivalence of the netlists with the RTL and the top's IR drop have not been
run, and the RTL is not frozen. The figures below come from the runs recorded in `runs/`;
the bank's are from commit 627138a, the top's placement from commit 0378c5d (placed on the
routed bank's views), the testbench's from commit a49789c and the
mutant figures from commit c061cc7.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps | bank routed: setup +29.8 ps, hold +11.0 ps (sign-off, worst corner, est.); top placed: setup +13.0 ps, TNS 0 with ideal clocks (est.) | `runs/otr_bank_signoff.rst`, `runs/otr_top_placement.rst` |
| hold at FF | >= 0 | bank +12.7 ps (est.); top not routed | `runs/otr_bank_signoff.rst` |
| sustained rate, AR / AW / R / W | >= 0.98 per cycle | 1.000 / 1.000 / 0.999 / 1.000 | `+test=workload` |
| one bank or pair alone, R | >= 0.98 per cycle | 1.000 | `+test=spaced` |
| request latency, any bank | <= 7 cycles | 6 in every bank | `+test=latency` |
| release latency, any bank | <= 7 cycles | 6 in every bank | `+test=latency` |
| SLVT share | <= 25% | 0% at both levels | `scripts/check_slvt.py` on the placed levels |
| bank starting utilization | 62% | 61.9% at the floorplan | `runs/otr_bank_route.rst` |
| channels between banks | <= 10 um | 8.0 um, 9.9 um at the centre | `scripts/check_floorplan.py` |
| bank clock-pin slew at TT | <= 60 ps | 34.2 ps | `runs/otr_bank_signoff.rst` |
| static IR drop, bank share | <= 1.0% | 1.12% VDD, 1.11% VSS (est.), open | `runs/otr_bank_ir.rst` |
| static IR drop, top share | <= 2.0% | not run | |
| size | about 275,000 cells | about 245,700 placed (8 x 22,019 + 69,538) | `runs/cell_counts.rst` |
| mutants caught (top bench) | 85% of 30, 70% of 20 | passes (at most 3 survivors in each draw) | `signoff run --only mutants` |
| coverage of lines and branches | 90% | passes | `signoff run --only coverage` |

Figures marked (est.) rest on the abstract SRAM models, whose timing view is typical
only, and are estimates.

Open items stand in `signoff/pending` with their figures.

## Building and testing

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design and bench checks at both levels and the
mutant check at the top, takes the bank through routing to its GDS and views and the
top through placement,
runs the early sign-off on each placed level, the floorplan rules and the project's own
checks (four-state run, scan shift, SLVT share, latency per bank). A clean run took
about 33 minutes on this 15-core machine. Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the ordering protocol and the bank pipeline (needs the `rumur` package) |
| `make otr_bank`, `make otr_top` | synthesis and layout of one level |
| `make early` | `signoff run --early` on each placed level |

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
| `tb/` | the top-level testbench and its transaction model |
| `model/` | Murphi models |
| `constraints/` | SDC per level, modes `func` and `shift` |
| `flow/` | floorplan, pin, power-grid, scan and clock scripts per level |
| `tools/` | the tool-specific make include, synthesis script and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification and notes |
| `runs/` | run table and records |
