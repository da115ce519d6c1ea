LEVELS := otr_bank otr_top
FLOW := $(MAKE) --no-print-directory -f tools/flow.mk
SIGNOFF := signoff

.PHONY: all test model function apb-crossing layout early floorplan-check flow-check equivalence checks clock-schedule \
  bench mutants flat-timing signoff handoff $(LEVELS) clean

all: layout

# Pictures of each routed level with cells coloured by unit, and the hold buffers
# of the top by class (both outside CI).
include scripts/pictures.mk
include scripts/hold_buffers.mk
include scripts/clock_arrival.mk

# CONTINUOUS INTEGRATION
# Function checks at both levels, then both levels routed to GDS at full size, the early
# sign-off on each placed level, the floorplan rules, the routed flow against the pending
# list, the equivalence of each routed netlist with its RTL, the top's clock schedule and the project's own checks.
test: function layout early floorplan-check flow-check equivalence clock-schedule checks

# FUNCTION
# Each level has its own bench: the bank's at its own ports, the top's with all eight
# banks where they stand. Coverage runs from the RTL freeze on.
function: apb-crossing
	$(SIGNOFF) run signoff/otr_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/otr_bank.function
	$(SIGNOFF) run signoff/otr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/otr_top.function

bench:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only bench --out build/signoff/$(level).bench && ) true

mutants:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only mutants --out build/signoff/$(level).mutants && ) true

# APB CROSSING
# The APB block alone, with the core reset landing near the edge at which the APB side
# takes the result registers, over a sweep of pclk phases. APB_CROSSING_RTL names
# another RTL folder.
APB_CROSSING := build/apb_crossing
APB_CROSSING_RTL ?= rtl
APB_CROSSING_SOURCES := $(addprefix $(abspath $(APB_CROSSING_RTL))/,otr_sync.sv otr_reset_sync.sv otr_clock_gate.sv \
  otr_apb_block.sv) $(abspath tb/otr_apb_crossing_tb.sv)
APB_CROSSING_CELLS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

apb-crossing:
	mkdir -p $(APB_CROSSING)
	printf '%s\n' $(APB_CROSSING_SOURCES) > $(APB_CROSSING)/sources.f
	printf '%s\n' $(APB_CROSSING_CELLS) > $(APB_CROSSING)/library.f
	status=0; \
	tools/sim.sh $(APB_CROSSING)/run.log 300 otr_apb_crossing_tb $(APB_CROSSING)/sources.f $(APB_CROSSING)/library.f \
	  || status=$$?; \
	grep -E '^(SUMMARY|BENCH)' $(APB_CROSSING)/run.log; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(APB_CROSSING)/run.log

# ORDERING MODELS
# Run outside CI: they need the Murphi model checker from the distribution.
model:
	$(MAKE) -C model

# LAYOUT
# The bank is hardened first, since the top places its abstract eight times. Its
# views come from its final database, so abstract routes it to GDS.
layout: otr_bank otr_top

otr_bank:
	$(FLOW) LEVEL=otr_bank synth place placed abstract

otr_top: otr_bank
	$(FLOW) LEVEL=otr_top synth place placed finish

early: layout
	$(FLOW) LEVEL=otr_bank early
	$(FLOW) LEVEL=otr_top early

# OWN CHECKS
# Each bad case in tests/cases must make its check fail.
floorplan-check: layout
	python3 scripts/check_floorplan.py --level otr_bank --def build/otr_bank/placed.def
	python3 scripts/check_floorplan.py --level otr_top --def build/otr_top/placed.def --lef build/otr_bank/views/otr_bank.lef
	python3 scripts/check_floorplan.py --expect-fail tests/cases/check_floorplan
	python3 scripts/check_floorplan.py --expect-fail tests/cases/check_floorplan_bank

checks: layout
	$(MAKE) --no-print-directory -f scripts/checks.mk checks check-cases

# The routed top's clock arrival by register group at SS and FF, held to the windows of its clock schedule.
clock-schedule: layout
	$(MAKE) --no-print-directory -f scripts/clock_arrival.mk clock-arrival clock-arrival-case

# Each routed level's flow: unconstrained endpoints, unmatched constraints, macros, supply,
# unrouted nets, router DRC and slack, failing on what signoff/pending does not list.
flow-check: layout
	$(MAKE) --no-print-directory -f scripts/check_flow.mk check-flow-otr_bank check-flow-otr_top check-flow-case

equivalence: layout
	$(MAKE) --no-print-directory -f tools/equivalence.mk equivalence

# Flat timing across both levels with the extracted parasitics, and the bank port budgets
# in each of the eight placements. Run outside CI (about 25 minutes).
flat-timing: layout
	$(MAKE) --no-print-directory -f scripts/flat_timing.mk flat-timing flat-timing-case

# HAND-OFF VIEWS
# For each level: GDS, netlist and parasitics (one set of RC rules serves every
# corner), the abstract and the timing views at SS, TT and FF, and the
# constraints of each mode; for the top also the CPU bus pin order.
HANDOFF := build/handoff

handoff: layout
	$(FLOW) LEVEL=otr_bank mode-sdc
	$(FLOW) LEVEL=otr_top abstract mode-sdc
	$(foreach level,$(LEVELS),mkdir -p $(HANDOFF)/$(level) && \
	  cp build/$(level)/final.gds build/$(level)/final.v build/$(level)/final.spef $(HANDOFF)/$(level)/ && \
	  cp build/$(level)/views/$(level).lef build/$(level)/views/$(level)_*.lib $(HANDOFF)/$(level)/ && \
	  cp build/$(level)/views/$(level)_func.sdc build/$(level)/views/$(level)_shift.sdc $(HANDOFF)/$(level)/ && ) true
	cp build/otr_top/cpu_pin_order.csv $(HANDOFF)/otr_top/
	cmp build/otr_top/cpu_pin_order.csv doc/cpu_pin_order.csv

# SIGN-OFF
# Every level from a clean build to GDS, the whole sign-off run at the bank and then at
# the top, one at a time, and the project's own checks. Run outside CI.
# A failing step does not stop the later ones; the target fails if any did.
# SIGNOFF_FLAGS=--release applies the release bars to both whole runs.
SIGNOFF_FLAGS ?=

signoff: layout
	status=0; \
	$(SIGNOFF) run signoff/otr_bank.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/otr_top.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -f scripts/checks.mk check-ir-split || status=1; \
	$(MAKE) --no-print-directory -k floorplan-check flow-check equivalence clock-schedule checks flat-timing || status=1; \
	exit $$status

clean:
	$(FLOW) LEVEL=otr_bank clean
	$(FLOW) LEVEL=otr_top clean
