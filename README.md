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

## Status

The design is **not signed off**. Both levels are routed to GDS at full size at 909 ps,
with `BANKS` = 8: the bank (89.4 x 91.3 um, 8 register files) and the top (261.1 x
417.4 um, height over width 1.60, the quota table and eight banks, four R0 and four MY),
both with no router violation. The RTL is frozen at commit 57f2267.

The top's layout is that of commit 8f5c4e8 and the bank's that of commit f225384. The
bank's last whole sign-off run passed every check but the bank mutant score, which stays
pending (`runs/otr_bank_outline.rst`). The top's last whole run, recorded in
`runs/signoff.csv`, passed every check, the constraint audit, DRC, LVS, slack in both
modes and corners, the CPU wires' slew and the outline goals included, except the static
IR drop and the levels check, which follows the bank's open mutant score
(`runs/otr_top_closure.rst`). Flat timing across both levels on these layouts passes slack
and the bank port budgets in all eight placements, in both modes at SS and FF
(`runs/handoff.rst`). The project's own checks pass.

What is open, each with its figure in `signoff/pending`:

- The top's static IR drop: 2.33% VDD and 2.31% VSS at the strips' east ends, against
  the top's 2% share (bank's own drop 0.44% and 0.58% of its 1.0%).
- The bank mutant score, 25 of 30 (83.3%, against 85%); none of the survivors changes
  what the ports show.
- `make signoff` from a clean checkout was not run after these layouts; its parts, the
  two whole runs and the project's checks, were run on them one by one.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps | bank setup +27.8 ps; top +41.4 ps; flat, both levels, met (all est.) | whole sign-off runs, flat timing |
| hold at FF | >= 0 | bank +13.6 ps; top +5.4 ps (est.) | whole sign-off runs |
| sustained rate, AR / AW / R / W | >= 0.98 per cycle | 1.000 / 1.000 / 0.999 / 1.000 | `+test=workload` |
| request and release latency, any bank | <= 7 cycles | 6 and 6 in every bank | `+test=latency` |
| bank port budgets in all eight placements | inside the windows | 0 pins outside, both modes, SS and FF | `make flat-timing` |
| CPU bus slew at SS | <= 320 ps | at most about 180 ps | top's whole run |
| static IR drop, bank / top share | <= 1.0% / 2.0% | 0.44% / 0.58%; 2.33% / 2.31% (est.), open | whole sign-off runs |
| outline | <= 110,000 um2, 1.5 to 1.7 | 108,980 um2, 1.60; bank 8,161 um2 | whole sign-off runs |
| top hold buffers | | 3,259, from 12,335 | `make hold-buffers` |
| power at TT | | 198.2 mW, 19.1 mW per bank (est.) | top's whole run |
| mutants caught, bank | 85% | 83.3%, open | bank's whole run |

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
| `tb/` | the top-level testbench and its transaction model |
| `model/` | Murphi models |
| `constraints/` | SDC per level, modes `func` and `shift` |
| `flow/` | floorplan, pin, power-grid, scan and clock scripts per level |
| `tools/` | the tool-specific make include, synthesis script and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification and notes |
| `runs/` | run table and records |
