ARRIVAL_LEVEL ?= otr_top
ARRIVAL_BUILD ?= build/clock_arrival
ARRIVAL_RESULTS ?= build/$(ARRIVAL_LEVEL)/orfs/results/asap7/$(ARRIVAL_LEVEL)/base
ARRIVAL_DB ?= $(ARRIVAL_RESULTS)/6_final.odb
ARRIVAL_SPEF ?= $(ARRIVAL_RESULTS)/6_final.spef
ARRIVAL_ESTIMATE ?= placement
ARRIVAL_BANK_VIEWS ?= build/otr_bank/views
ARRIVAL_PLAN ?= flow/otr_top/clock_schedule.txt
ARRIVAL_THREADS ?= 2
FLOW_HOME ?= /opt/orfs/flow

# The routed database is in the router's own format, so the router reads it, one corner a session.
ARRIVAL_PNR_EXE ?= $(shell sed -n 's/^PNR_EXE ?= *//p' tools/flow.mk)

.PHONY: clock-arrival clock-arrival-case

# Clock arrival by register group at SS and FF in func, held to the windows of the top's clock schedule.
clock-arrival: $(ARRIVAL_BUILD)/$(ARRIVAL_LEVEL)_slow.tsv $(ARRIVAL_BUILD)/$(ARRIVAL_LEVEL)_fast.tsv
	python3 scripts/clock_arrival.py --slow $(word 1,$^) --fast $(word 2,$^) --plan $(ARRIVAL_PLAN) \
	  > $(ARRIVAL_BUILD)/$(ARRIVAL_LEVEL).txt; status=$$?; cat $(ARRIVAL_BUILD)/$(ARRIVAL_LEVEL).txt; exit $$status

$(ARRIVAL_BUILD)/$(ARRIVAL_LEVEL)_%.tsv: $(ARRIVAL_DB) $(ARRIVAL_SPEF) scripts/clock_arrival.tcl flow/otr_top/port_registers.tcl
	@test -n "$(ARRIVAL_PNR_EXE)" || { echo "clock_arrival: no PNR_EXE in tools/flow.mk" >&2; exit 2; }
	mkdir -p $(ARRIVAL_BUILD)/orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(ARRIVAL_LEVEL)/config.mk) \
	  WORK_HOME=$(abspath $(ARRIVAL_BUILD)/orfs) FLOW_VARIANT=base \
	  OPENROAD_EXE=$(ARRIVAL_PNR_EXE) NUM_CORES=$(ARRIVAL_THREADS) CORNERS=$* \
	  OTR_BANK_VIEWS=$(abspath $(ARRIVAL_BANK_VIEWS)) \
	  LOG_DIR=$(abspath $(ARRIVAL_BUILD)) RUN_LOG_NAME_STEM=$(ARRIVAL_LEVEL)_$* \
	  RUN_SCRIPT=$(abspath scripts/clock_arrival.tcl) \
	  OTR_PORT_REGISTERS=$(abspath flow/otr_top/port_registers.tcl) \
	  ARRIVAL_DB=$(abspath $(ARRIVAL_DB)) ARRIVAL_SPEF="$(if $(ARRIVAL_SPEF),$(abspath $(ARRIVAL_SPEF)))" ARRIVAL_ESTIMATE=$(ARRIVAL_ESTIMATE) \
	  ARRIVAL_SDC=$(abspath constraints/$(ARRIVAL_LEVEL).sdc) ARRIVAL_TABLE=$(abspath $@.tmp) \
	  run > $(ARRIVAL_BUILD)/$(ARRIVAL_LEVEL)_$*.out 2>&1 || { tail -20 $(ARRIVAL_BUILD)/$(ARRIVAL_LEVEL)_$*.out; exit 2; }
	mv $@.tmp $@

# A top whose input registers are clocked late, and one without a clock tree, must both fail.
clock-arrival-case:
	python3 scripts/clock_arrival.py --slow tests/cases/clock_arrival/late_inputs.tsv \
	  --fast tests/cases/clock_arrival/late_inputs.tsv --plan $(ARRIVAL_PLAN); test $$? -eq 1
	python3 scripts/clock_arrival.py --slow tests/cases/clock_arrival/no_tree.tsv \
	  --fast tests/cases/clock_arrival/no_tree.tsv; test $$? -eq 1
