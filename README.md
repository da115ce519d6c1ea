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

The design is **not signed off**. Both levels are synthesized and placed at full size
at 909 ps; the bank is also routed. FIGURES_STATUS

| target | limit | measured | run |
|---|---|---|---|
TARGET_TABLE

Figures marked (est.) rest on the abstract SRAM models, whose timing view is typical
only, and are estimates.

Open items stand in `signoff/pending` with their figures.

## Building and testing

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design and bench checks at both levels and the
mutant check at the top, lays out both levels at full size as far as the flow reaches,
runs the early sign-off on each placed level, the floorplan rules and the project's own
checks (four-state run, scan shift, SLVT share, latency per bank). Other targets:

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
