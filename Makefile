LEVELS := otr_bank otr_top
FLOW := $(MAKE) --no-print-directory -f tools/flow.mk
SIGNOFF := signoff

.PHONY: all test model function layout early floorplan-check checks bench mutants $(LEVELS) clean

all: layout

# CONTINUOUS INTEGRATION
# Function checks at both levels, then both levels laid out as far as the flow goes,
# the early sign-off on each placed level and the floorplan rules.
test: function layout early floorplan-check checks

# FUNCTION
function:
	$(SIGNOFF) run signoff/otr_bank.toml --only lock,design,bench --out build/signoff/otr_bank.function
	$(SIGNOFF) run signoff/otr_top.toml --only lock,design,bench,mutants --out build/signoff/otr_top.function

bench:
	$(SIGNOFF) run signoff/otr_top.toml --only bench --out build/signoff/otr_top.bench

mutants:
	$(SIGNOFF) run signoff/otr_top.toml --only mutants --out build/signoff/otr_top.mutants

# ORDERING MODELS
# Run outside CI: they need the Murphi model checker from the distribution.
model:
	$(MAKE) -C model

# LAYOUT
# The bank is hardened first, since the top places its abstract eight times.
layout: otr_bank otr_top

otr_bank:
	$(FLOW) LEVEL=otr_bank synth place placed abstract

otr_top: otr_bank
	$(FLOW) LEVEL=otr_top synth place placed

early: layout
	$(FLOW) LEVEL=otr_bank early
	$(FLOW) LEVEL=otr_top early

# OWN CHECKS
# Each bad case in tests/cases must make its check fail.
floorplan-check: layout
	python3 scripts/check_floorplan.py --level otr_bank --def build/otr_bank/placed.def
	python3 scripts/check_floorplan.py --level otr_top --def build/otr_top/placed.def --lef build/otr_bank/views/otr_bank.lef
	python3 scripts/check_floorplan.py --expect-fail tests/cases/check_floorplan

checks: layout
	$(MAKE) --no-print-directory -f scripts/checks.mk checks check-cases

clean:
	$(FLOW) LEVEL=otr_bank clean
	$(FLOW) LEVEL=otr_top clean
