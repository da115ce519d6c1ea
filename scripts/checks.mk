CHECK_BUILD := build/checks
LEVELS ?= otr_bank otr_top

.PHONY: checks check-cases check-xprop check-latency check-xprop-case check-scan-case check-slvt-case \
  check-latency-case

checks: check-xprop check-latency $(addprefix check-slvt-,$(LEVELS)) $(addprefix check-scan-,$(LEVELS))

# RTL RUNS
check-xprop:
	python3 scripts/check_xprop.py

check-latency:
	python3 scripts/check_latency.py --run $(CHECK_BUILD)/latency/run.log

# LEVELS
# The placed DEF comes from the flow's placed target. The netlist is written from the
# placed and stitched database by the flow, on two threads.
check-slvt-%: build/%/placed.def
	python3 scripts/check_slvt.py $<

check-scan-otr_bank: $(CHECK_BUILD)/otr_bank/placed.v
	python3 scripts/check_scan.py $^

check-scan-otr_top: $(CHECK_BUILD)/otr_top/placed.v $(CHECK_BUILD)/otr_bank/placed.v
	python3 scripts/check_scan.py $^

.SECONDEXPANSION:
$(CHECK_BUILD)/%/placed.v: build/$$*/orfs/results/asap7/$$*/base/3_place.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -f tools/flow.mk LEVEL=$* NUM_CORES=2 orfs-run \
	  RUN_SCRIPT=$(abspath scripts/write_netlist.tcl) RUN_LOG_NAME_STEM=check_write_netlist \
	  NETLIST_FILE=$(abspath $@) > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

# BAD INPUTS
# Each must end in exit 1, a miss. Exit 0 or 2 (cannot run) fails the target.
check-cases: check-xprop-case check-scan-case check-slvt-case check-latency-case

check-xprop-case:
	python3 scripts/check_xprop.py --mutation tests/cases/check_xprop_unreset_valid.json; test $$? -eq 1

check-scan-case: $(CHECK_BUILD)/otr_bank/placed.v
	python3 scripts/check_scan.py $< --cut tests/cases/check_scan_cut_chain.json; test $$? -eq 1

check-slvt-case:
	python3 scripts/check_slvt.py tests/cases/check_slvt_over_limit.def; test $$? -eq 1

check-latency-case:
	python3 scripts/check_latency.py tests/cases/check_latency_missing_bank.log; test $$? -eq 1
	python3 scripts/check_latency.py tests/cases/check_latency_slow_bank.log; test $$? -eq 1
