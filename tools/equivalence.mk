EQCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifneq ($(EQCHECK_LEVEL_RUN),1)

EQCHECK_LEVELS := otr_bank otr_top

# Each level runs in a make of its own that reads the level's settings through
# tools/flow.mk, so that the check sees the RTL files and libraries of synthesis.
EQCHECK_LEVEL_ARGS := --no-print-directory -C $(EQCHECK_ROOT) \
  -f tools/flow.mk -f tools/equivalence.mk EQCHECK_LEVEL_RUN=1

.PHONY: equivalence eqcheck eqcheck-case $(addprefix eqcheck-,$(EQCHECK_LEVELS))

equivalence eqcheck: $(addprefix eqcheck-,$(EQCHECK_LEVELS)) eqcheck-case

$(addprefix eqcheck-,$(EQCHECK_LEVELS)): eqcheck-%:
	$(MAKE) $(EQCHECK_LEVEL_ARGS) LEVEL=$* eqcheck-level

# BAD INPUT
# The bank's netlist with one gate changed must be found not equal (exit 1). A pass,
# or no answer (exit 2), fails the target.
eqcheck-case:
	$(MAKE) $(EQCHECK_LEVEL_ARGS) LEVEL=otr_bank eqcheck-level EQCHECK_NAME=eqcheck_bad_netlist \
	  EQCHECK_MUTATION=$(EQCHECK_ROOT)/tests/cases/eqcheck_bad_netlist/mutate.sed EQCHECK_EXPECT=1

else

EQCHECK_EXE ?= /usr/local/bin/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 1800
EQCHECK_NAME ?= $(LEVEL)
EQCHECK_EXPECT ?= 0
EQCHECK_MUTATION ?=

# WORK FOLDER
# eqcheck refuses a path through a symbolic link, and build is one, so the folder
# is named by its real path. Its inputs lie in in/, one folder below.
EQCHECK_WORK := $(shell mkdir -p $(ROOT)/build/eqcheck/$(EQCHECK_NAME) && cd $(ROOT)/build/eqcheck/$(EQCHECK_NAME) && pwd -P)
EQCHECK_IN := $(EQCHECK_WORK)/in

# INPUTS
EQCHECK_NETLIST := $(abspath $(or $(NETLIST),$(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/synth.v)))
EQCHECK_STAGES := $(SYNTH_REPORTS)/stages

# The libraries of synthesis, the macros' last. Macros and the hardened bank are
# compared at their pins.
EQCHECK_LIB_NAMES := $(SLOW_CELL_LIBS) $(SYNTH_MACRO_LIBS)
EQCHECK_LIBS := $(realpath $(EQCHECK_LIB_NAMES))

# Every clock of the level's design description.
EQCHECK_CLOCKS := $(shell python3 -c 'import json, os, sys; \
  found = [json.load(open(f)) for f in sys.argv[2:] if os.path.exists(f)]; \
  level = next((d for d in found if d.get("top") == sys.argv[1]), {"clocks": []}); \
  print(" ".join(c["port"] for c in level["clocks"]))' \
  $(LEVEL) $(DESIGN_JSON) $(ROOT)/design.json 2>/dev/null)

# JOB
eqcheck_list = $(subst $() ,$(comma) ,$(foreach item,$(1),'$(item)'))
comma := ,

# With two clocks the control rule gives no answer (exit 2), so it is off there, and
# pulses on clocks and resets and the clock crossings go unchecked.
define EQCHECK_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN_NAME)'
verilog_design2_top: '$(DESIGN_NAME)'
liberty_files: [$(call eqcheck_list,$(EQCHECK_LIBS))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(call eqcheck_list,$(EQCHECK_CLOCKS))]
control_rule: $(if $(word 2,$(EQCHECK_CLOCKS)),off,on)
constants: {$(SCAN_ENABLE_PORT): 0}
hints: ['in/stages']
threads: $(EQCHECK_THREADS)
budget_wall_s: $(EQCHECK_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef

.PHONY: eqcheck-level
eqcheck-level:
	@test -r $(EQCHECK_NETLIST) || { echo "equivalence.mk: no netlist $(EQCHECK_NETLIST)" >&2; exit 1; }
	@test -d $(EQCHECK_STAGES) || { echo "equivalence.mk: no synthesis stages in $(EQCHECK_STAGES)" >&2; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "equivalence.mk: no RTL files for $(LEVEL)" >&2; exit 1; }
	@test -n "$(EQCHECK_CLOCKS)" || { echo "equivalence.mk: no clocks for $(LEVEL)" >&2; exit 1; }
	@test $(words $(EQCHECK_LIBS)) -eq $(words $(EQCHECK_LIB_NAMES)) || \
	  { echo "equivalence.mk: missing libraries: $(filter-out $(EQCHECK_LIBS),$(EQCHECK_LIB_NAMES))" >&2; exit 1; }
	@echo "eqcheck $(LEVEL): $(EQCHECK_NETLIST)"
	rm -rf $(EQCHECK_IN) $(EQCHECK_WORK)/report.json $(EQCHECK_WORK)/eqcheck.log
	mkdir -p $(EQCHECK_IN)

# Reference from the RTL, without the scan outputs, which the RTL ties low.
	cd $(ROOT) && $(SYNTHESIS_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  --remove-port $(SCAN_OUT_PORT) --ignore-assertions --threads $(EQCHECK_THREADS) \
	  -o $(EQCHECK_IN)/ref.v --findings $(EQCHECK_IN)/findings.txt $(RTL_FILES) \
	  > $(EQCHECK_WORK)/ref.log 2>&1 || { tail -20 $(EQCHECK_WORK)/ref.log; exit 1; }

# Netlist copy without the stitched scan outputs
	python3 $(ROOT)/tools/eqcheck_netlist.py $(EQCHECK_NETLIST) $(EQCHECK_IN)/net.v \
	  --top $(DESIGN_NAME) --remove-port $(SCAN_OUT_PORT)
ifneq ($(EQCHECK_MUTATION),)
	sed -f $(EQCHECK_MUTATION) $(EQCHECK_IN)/net.v > $(EQCHECK_IN)/mutated.v
	test "$$(diff $(EQCHECK_IN)/net.v $(EQCHECK_IN)/mutated.v | grep -c '^>')" -eq 1 || \
	  { echo "equivalence.mk: $(EQCHECK_MUTATION) must change exactly one line" >&2; exit 1; }
	mv $(EQCHECK_IN)/mutated.v $(EQCHECK_IN)/net.v
endif

# Hints and job
# The stages of synthesis only guide the search. Nothing in them is taken as proved.
	cp -r $(EQCHECK_STAGES) $(EQCHECK_IN)/stages
	$(file >$(EQCHECK_WORK)/job.yaml,$(EQCHECK_JOB))

# Exit 0 is equal, 1 not equal, 2 no answer, 3 to 5 a refused input or a failed run.
	cd $(EQCHECK_WORK) && /usr/bin/time -q -f 'Elapsed time: %e s, peak memory %M KB' -o time.txt \
	  $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | sed "s/^.*] Verdict/Verdict/"; cat time.txt; \
	  test $$status -eq $(EQCHECK_EXPECT) || \
	  { echo "equivalence.mk: exit $$status, expected $(EQCHECK_EXPECT); see $(EQCHECK_WORK)/run.log" >&2; exit 1; }

endif
