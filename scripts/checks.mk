CHECK_BUILD := build/checks
LEVELS ?= otr_bank otr_top

.PHONY: checks check-cases check-xprop check-latency check-xprop-case check-scan-case check-slvt-case \
  check-latency-case check-ir-split check-ir-split-case

checks: check-xprop check-latency $(addprefix check-slvt-,$(LEVELS)) $(addprefix check-scan-,$(LEVELS))

# RTL RUNS
check-xprop:
	python3 scripts/check_xprop.py

check-latency:
	python3 scripts/check_latency.py --run $(CHECK_BUILD)/latency/run.log

# LEVELS
# Each level's routed DEF and netlist, as the flow's finish target writes them.
check-slvt-%: build/%/final.def
	python3 scripts/check_slvt.py $<

check-scan-otr_bank: build/otr_bank/final.v
	python3 scripts/check_scan.py $^

check-scan-otr_top: build/otr_top/final.v build/otr_bank/final.v
	python3 scripts/check_scan.py $^

# BAD INPUTS
# Each must end in exit 1, a miss. Exit 0 or 2 (cannot run) fails the target.
check-cases: check-xprop-case check-scan-case check-slvt-case check-latency-case check-ir-split-case

check-xprop-case:
	python3 scripts/check_xprop.py --mutation tests/cases/check_xprop_unreset_valid.json; test $$? -eq 1

check-scan-case: build/otr_bank/final.v
	python3 scripts/check_scan.py $< --cut tests/cases/check_scan_cut_chain.json; test $$? -eq 1

check-slvt-case:
	python3 scripts/check_slvt.py tests/cases/check_slvt_over_limit.def; test $$? -eq 1

check-latency-case:
	python3 scripts/check_latency.py tests/cases/check_latency_missing_bank.log; test $$? -eq 1
	python3 scripts/check_latency.py tests/cases/check_latency_slow_bank.log; test $$? -eq 1

# STATIC DROP OF BOTH LEVELS
# From the whole sign-off runs, so make signoff calls it after them.
check-ir-split:
	python3 scripts/check_ir_split.py build/signoff/otr_bank/report.json build/signoff/otr_top/report.json

check-ir-split-case:
	python3 scripts/check_ir_split.py tests/cases/check_ir_split/bank_report.json tests/cases/check_ir_split/top_report.json; test $$? -eq 1
