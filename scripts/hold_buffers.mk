HOLD_LEVEL ?= otr_top
HOLD_BUILD ?= build/hold_buffers
HOLD_RESULTS ?= build/$(HOLD_LEVEL)/orfs/results/asap7/$(HOLD_LEVEL)/base
HOLD_LOG_DIR ?= build/$(HOLD_LEVEL)/orfs/logs/asap7/$(HOLD_LEVEL)/base
HOLD_BANK_VIEWS ?= build/otr_bank/views
HOLD_THREADS ?= 2
HOLD_STAGES := 4_1_cts 5_1_grt 6_final
FLOW_HOME ?= /opt/orfs/flow

# The level's databases are in the router's own format, so the router reads them. Its path is taken from the
# level's make include without going through it, since that include checks and may remove the level's results.
HOLD_PNR_EXE ?= $(shell sed -n 's/^PNR_EXE ?= *//p' tools/flow.mk)

# STAGES
# Each stage's constraints as the flow wrote them, its logs up to that stage, and its parasitics as the flow's
# repair saw them, extracted for the final one. The later stages tell the clock tree stage's buffers by its table.
HOLD_SDC_4_1_cts := 4_cts.sdc
HOLD_SDC_5_1_grt := 5_1_grt.sdc
HOLD_SDC_6_final := 6_final.sdc
HOLD_EARLY_LOGS := 2_1_floorplan.log 3_4_place_resized.log
HOLD_LOGS_4_1_cts := $(HOLD_EARLY_LOGS) 4_1_cts.log
HOLD_LOGS_5_1_grt := $(HOLD_EARLY_LOGS) 4_1_cts.log 5_1_grt.log
HOLD_LOGS_6_final := $(HOLD_EARLY_LOGS) 4_1_cts.log 5_1_grt.log 5_2_route.log
HOLD_ESTIMATE_5_1_grt := global_routing
HOLD_SPEF_6_final := $(HOLD_RESULTS)/6_final.spef
HOLD_REFERENCE := $(HOLD_BUILD)/$(HOLD_LEVEL)_4_1_cts.tsv
HOLD_REFERENCE_5_1_grt := $(HOLD_REFERENCE)
HOLD_REFERENCE_6_final := $(HOLD_REFERENCE)

.PHONY: hold-buffers
hold-buffers: $(foreach stage,$(HOLD_STAGES),$(HOLD_BUILD)/$(HOLD_LEVEL)_$(stage).txt)

.SECONDEXPANSION:
$(HOLD_BUILD)/$(HOLD_LEVEL)_%.txt: $(HOLD_RESULTS)/%.odb scripts/hold_buffers.tcl $$(HOLD_REFERENCE_$$*)
	@test -n "$(HOLD_PNR_EXE)" || { echo "hold_buffers: no PNR_EXE in tools/flow.mk" >&2; exit 1; }
	mkdir -p $(HOLD_BUILD)/orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(HOLD_LEVEL)/config.mk) \
	  WORK_HOME=$(abspath $(HOLD_BUILD)/orfs) FLOW_VARIANT=base \
	  OPENROAD_EXE=$(HOLD_PNR_EXE) NUM_CORES=$(HOLD_THREADS) \
	  OTR_BANK_VIEWS=$(abspath $(HOLD_BANK_VIEWS)) \
	  LOG_DIR=$(abspath $(HOLD_BUILD)) RUN_LOG_NAME_STEM=$(HOLD_LEVEL)_$* \
	  RUN_SCRIPT=$(abspath scripts/hold_buffers.tcl) \
	  HOLD_DB=$(abspath $<) HOLD_SDC=$(abspath $(HOLD_RESULTS)/$(HOLD_SDC_$*)) HOLD_STAGE=$* \
	  HOLD_ESTIMATE=$(or $(HOLD_ESTIMATE_$*),placement) \
	  HOLD_SPEF="$(if $(HOLD_SPEF_$*),$(abspath $(HOLD_SPEF_$*)))" \
	  HOLD_REFERENCE="$(if $(HOLD_REFERENCE_$*),$(abspath $(HOLD_REFERENCE_$*)))" \
	  HOLD_LOGS="$(abspath $(addprefix $(HOLD_LOG_DIR)/,$(HOLD_LOGS_$*)))" \
	  HOLD_REPORT=$(abspath $@.tmp) HOLD_TABLE=$(abspath $(HOLD_BUILD)/$(HOLD_LEVEL)_$*.tsv) \
	  run > $(HOLD_BUILD)/$(HOLD_LEVEL)_$*.out 2>&1 || { tail -20 $(HOLD_BUILD)/$(HOLD_LEVEL)_$*.out; exit 1; }
	mv $@.tmp $@
	@head -16 $@

$(HOLD_REFERENCE): $(HOLD_BUILD)/$(HOLD_LEVEL)_4_1_cts.txt
