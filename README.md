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

![routed top level](runs/otr_top.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`,
the integration notes in `doc/integration.rst` and the review table in
`doc/design_review.rst`. Run records are in `runs/`.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size at 909 ps,
with `BANKS` = 8: the bank (20,965 cells and 8 macros) and the top (about 85,000 cells,
the quota macro and eight banks, four R0 and four MY), both with no router violation.
The RTL is frozen at commit 57f2267: later RTL changes need a reason from a report, a
review or a failing test.

- The bank's static IR drop now meets its 1.0% share (0.92% VDD, 0.94% VSS, est.) with
  the top's straps every 15 um. Its last whole sign-off run is OPEN and predates that
  change; the bank-level mutant score (25 of 30, 83.3%, against 85%) stays pending,
  because none of the five survivors changes what the ports see.
- The top's first whole sign-off runs found a quota-table clock behind a clock gate, a
  net name that broke the parasitics, ten CPU-bus flops placed 100 um from their pins and
  a port without its buffer, all fixed in the layout scripts. On the layout before the
  last of these fixes, sign-off's slack check passed in both modes at SS and FF (setup
  +33.7 ps, hold +7.1 ps, est.) and the bench passed on the routed netlist. The whole run
  on the current layout is in progress and not yet recorded.
- Each routed netlist is proved equal to its RTL, each level's scan chains shift
  correctly in simulation on the routed netlists, and the routed flow of each level has
  no unconstrained endpoint, unmatched constraint, illegal macro, unconnected supply,
  unrouted net, router violation or negative slack.
- Flat timing across both levels with extracted parasitics has not been run yet, and the
  top's IR drop has not been measured.

The figures below come from the runs recorded in `runs/`. The bank's layout figures are
from commit 627138a, its IR drop from commit 24e75e2, the top's layout figures from
commit a14ef7f, the testbench's rates and latencies from commit a49789c and the bank
mutants from commit a82147e.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps | bank: setup +29.8 ps (sign-off, est.); top: setup +30.2 ps (flow's final report, est.) | `runs/otr_bank_signoff.rst`, `runs/otr_top_route.rst` |
| hold at FF | >= 0 | bank +11.0 ps (sign-off, est.); top met with 10 ps margin in the flow (est.) | `runs/otr_bank_signoff.rst`, `runs/otr_top_route.rst` |
| sustained rate, AR / AW / R / W | >= 0.98 per cycle | 1.000 / 1.000 / 0.999 / 1.000 | `+test=workload` |
| one bank or pair alone, R | >= 0.98 per cycle | 1.000 | `+test=spaced` |
| request latency, any bank | <= 7 cycles | 6 in every bank | `+test=latency` |
| release latency, any bank | <= 7 cycles | 6 in every bank | `+test=latency` |
| SLVT share | <= 25% | 0% at both levels | `scripts/check_slvt.py` on the routed levels |
| bank starting utilization | 62% | 61.9% at the floorplan | `runs/otr_bank_route.rst` |
| channels between banks | <= 10 um | 8.0 um, 9.9 um at the centre | `scripts/check_floorplan.py` |
| bank clock-pin slew at TT | <= 60 ps | 34.2 ps | `runs/otr_bank_signoff.rst` |
| static IR drop, bank share | <= 1.0% | 0.92% VDD, 0.94% VSS (est.) | `runs/otr_bank_ir.rst` |
| static IR drop, top share | <= 2.0% | not yet measured | |
| size | about 275,000 cells | about 253,000 routed (8 x 20,965 + 85,000) | `runs/otr_top_route.rst` |
| mutants caught, top bench | 85% of 30, 70% of 20 | passes | `signoff run --only mutants` |
| mutants caught, bank | 85% of 30, 70% of 20 | 83.3% (25 of 30), 95% (19 of 20); pending | `signoff/pending` |
| coverage of lines and branches | 90% | passes | `signoff run --only coverage` |

Figures marked (est.) rest on the abstract SRAM models, whose timing view is typical
only, and are estimates.

Open items stand in `signoff/pending` with their figures.

## Building and testing

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench and coverage checks at both levels and
the mutant check at the top, takes both levels through routing to GDS (the bank first,
since the top places its views), runs the early sign-off on each placed level, the
floorplan rules, the routed-flow check against the pending list, the equivalence of each
routed netlist with its RTL, and the project's own checks (four-state run, scan shift,
SLVT share, latency per bank). Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the ordering protocol and the bank pipeline (needs the `rumur` package) |
| `make otr_bank`, `make otr_top` | synthesis and layout of one level |
| `make early` | `signoff run --early` on each placed level |
| `make signoff` | both levels to GDS, the whole sign-off run at the bank and then the top, and the project's checks (outside CI) |
| `make handoff` | GDS, netlists, SPEF, the bank's LEF and Liberty, SDC and the CPU bus pin order in `build/handoff` |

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
