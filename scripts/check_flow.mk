CHECK_FLOW_BUILD := build/check_flow
FACTS_EXE ?= openroad

.PHONY: check-flow-case
.SECONDARY:

# LEVELS
# OpenROAD reads the level's final DEF through the flow's run target, on two threads,
# and the check reads its log with the flow's own logs and reports.
check-flow-%: $(CHECK_FLOW_BUILD)/%/facts.log
	python3 scripts/check_flow.py build/$* --facts $<

$(CHECK_FLOW_BUILD)/%/facts.log: build/%/final.def scripts/flow_facts.tcl
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -f tools/flow.mk LEVEL=$* NUM_CORES=2 PNR_EXE=$(FACTS_EXE) orfs-run \
	  RUN_SCRIPT=$(abspath scripts/flow_facts.tcl) RUN_LOG_NAME_STEM=facts LOG_DIR=$(abspath $(@D)) \
	  FACTS_DEF=$(abspath $<) > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }

# BAD INPUT
# Two router violations and negative setup slack. Exit 0 or 2 (cannot run) fails the target.
check-flow-case:
	python3 scripts/check_flow.py tests/cases/check_flow/otr_bad \
	  --facts tests/cases/check_flow/otr_bad_facts.log; test $$? -eq 1
