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
with `BANKS` = 8: the bank (20,965 cells and 8 macros) and the top (86,245 cells, the
quota macro and eight banks, four R0 and four MY), both with no router violation. The RTL
is frozen at commit 57f2267: later RTL changes need a reason from a report, a review or a
failing test.

The bank's last whole sign-off run (`runs/otr_bank_signoff.rst`) passed every check, its
1.0% IR-drop share included, except the mutant score, which is pending, and the record of
its power figure, which a partial run then renewed.

What passes, in the top's last sign-off run (`runs/otr_top_signoff.rst`): setup and hold in
both modes at SS, TT and FF with the extracted parasitics and 5% OCV, the bench on the RTL
and on the routed netlist, coverage, mutants, equivalence with the synthesized netlist and
the RTL, structure, crossings, placement, macros, grid, routing, the deck and LVS. The
project's own checks pass at both levels: each routed netlist is proved equal to its RTL,
every scan chain shifts in simulation on the routed netlists, no control output is unknown
after reset, the SLVT share is 0%, the latency to every bank is 6 cycles, and the routed
flows have no unconstrained endpoint, unmatched constraint, illegal macro, unconnected
supply, unrouted net, router violation or negative slack. Flat timing across both levels
meets setup and hold in both modes.

What is open, each with its figure in `signoff/pending`:

- The top's static IR drop: 9.5% on VDD at the quota table and 5.6% on VSS, against the
  top's 2% share. The bank's own drop meets its 1.0% share.
- 14 pins of the CPU pass-through wires over the 320 ps slew limit at SS (at most 331 ps):
  each half of a bit's wire is about 190 um of M7 with no repeater over the bank column.
- The bank port budgets in the top's placements: flat timing meets slack, but 4,851 bank
  pins fall outside the budget windows (`scripts/flat_timing.py`).
- The bank-level mutant score (25 of 30, 83.3%, against 85%); the survivors change nothing
  at the ports.
- The top's constraint audit (clocks, sdc, constrained, exceptions) had not ended after
  50 minutes and was stopped; the top's levels and record checks, which need a whole bank
  run on the current bank GDS and a recorded whole top run (`runs/otr_top_signoff.rst`).

The figures below come from the runs recorded in `runs/`. The top's layout and sign-off
figures are from commit 35edad3 unless the run record names another, the bank's layout from
commit 627138a and its IR drop from commit 24e75e2, flat timing from the layout of commit
a14ef7f, the testbench's rates and latencies from commit a49789c and the bank mutants from
commit a82147e.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps | bank: setup +29.8 ps (sign-off, est.); top: setup +19.6 ps (sign-off, est.); flat, on a14ef7f: +24.5 ps (est.) | `runs/otr_bank_signoff.rst`, `runs/otr_top_signoff.rst` |
| hold at FF | >= 0 | bank +11.0 ps; top +9.4 ps (sign-off); flat, on a14ef7f, +9.4 ps (all est.) | as above |
| sustained rate, AR / AW / R / W | >= 0.98 per cycle | 1.000 / 1.000 / 0.999 / 1.000 | `+test=workload` |
| one bank or pair alone, R | >= 0.98 per cycle | 1.000 | `+test=spaced` |
| request latency, any bank | <= 7 cycles | 6 in every bank | `+test=latency` |
| release latency, any bank | <= 7 cycles | 6 in every bank | `+test=latency` |
| SLVT share | <= 25% | 0% at both levels | `scripts/check_slvt.py` on the routed levels |
| bank starting utilization | 62% | 61.9% at the floorplan | `runs/otr_bank_route.rst` |
| channels between banks | <= 10 um | 8.0 um, 9.9 um at the centre | `scripts/check_floorplan.py` |
| clock-pin slew at TT | <= 60 ps | bank 34.2 ps; top: the audit did not finish | `runs/otr_bank_signoff.rst` |
| static IR drop, bank share | <= 1.0% | 0.92% VDD, 0.94% VSS (est.) | `runs/otr_bank_ir.rst` |
| static IR drop, top share | <= 2.0% | 9.5% VDD, 5.6% VSS (est.), open | `runs/otr_top_signoff.rst` |
| bank port budgets in all placements | inside the windows | 4,851 pins outside (flat timing), open | `signoff/pending` |
| size | about 275,000 cells | about 254,000 routed (8 x 20,965 + 86,245) | `runs/otr_top_route.rst` |
| mutants caught, top bench | 85% of 30, 70% of 20 | 90%, 85% | `runs/otr_top_signoff.rst` |
| mutants caught, bank | 85% of 30, 70% of 20 | 83.3% (25 of 30), 95% (19 of 20), open | `signoff/pending` |
| coverage of lines and branches | 90% | 99.9% lines, 98.6% branches at the top | `runs/otr_top_signoff.rst` |

Figures marked (est.) rest on the abstract SRAM models, whose timing view is typical
only, and are estimates.

## Building and testing

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench and coverage checks at both levels and
the mutant check at the top, takes both levels through routing to GDS (the bank first,
since the top places its views), runs the early sign-off on each placed level, the
floorplan rules, the routed-flow check against the pending list, the equivalence of each
routed netlist with its RTL, and the project's own checks (four-state run, scan shift,
SLVT share, latency per bank). A clean run with an empty HOME took 52 minutes on this
15-core machine at commit 35edad3, beside a sign-off run. Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the ordering protocol and the bank pipeline (needs the `rumur` package) |
| `make otr_bank`, `make otr_top` | synthesis and layout of one level |
| `make early` | `signoff run --early` on each placed level |
| `make signoff` | both levels to GDS, the whole sign-off run at the bank and then the top, and the project's checks (outside CI) |
| `make flat-timing` | flat timing of both levels and the bank port budgets in every placement (outside CI, about 25 minutes) |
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
