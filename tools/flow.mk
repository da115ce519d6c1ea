# Runs one level through synthesis (gatesyn) and OpenROAD-flow-scripts on laypnr.
#
#   make -f tools/flow.mk LEVEL=otr_bank synth      netlist in build/LEVEL/synth.v
#   make -f tools/flow.mk LEVEL=otr_bank floorplan  stages 2_1 to 2_4
#   make -f tools/flow.mk LEVEL=otr_bank place      stages 3_1 to 3_5
#   make -f tools/flow.mk LEVEL=otr_bank placed     timing report, DEF and picture of the placed level
#   make -f tools/flow.mk LEVEL=otr_bank abstract   LEF and per-corner Liberty in build/LEVEL/views
#   make -f tools/flow.mk LEVEL=otr_bank early      signoff run --early on the placed DEF
#   make -f tools/flow.mk LEVEL=otr_bank cts|grt|route
#   make -f tools/flow.mk LEVEL=otr_bank finish     GDS and the final files in build/LEVEL/final.*
#   make -f tools/flow.mk LEVEL=otr_bank orfs-clean_place    any target of the flow's own Makefile
#
# Each stage keeps its database in build/LEVEL/orfs/results/asap7/LEVEL/base, so a
# later stage starts from the last one that is up to date.

LEVEL ?= otr_bank
NUM_CORES ?= 8

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/$(LEVEL)
DESIGN_JSON := $(ROOT)/designs/$(LEVEL).json
LEVEL_CONFIG := $(ROOT)/flow/$(LEVEL)/config.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SYNTHESIS_EXE ?= /usr/local/bin/gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
PICTURE_EXE ?= /usr/local/bin/openroad
SIGNOFF_EXE ?= signoff

include $(LEVEL_CONFIG)

# RTL
# The design's file list, without simulation models of the macros.
ifeq ($(RTL_FILES),)
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith(("sim/", "tb/"))))' $(DESIGN_JSON) 2>/dev/null)
endif

# LIBRARIES
# Synthesis sees the slow corner, in the thresholds that the layout uses.
VT_TAGS := $(patsubst %VT,%,$(ASAP7_USE_VT))
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_CELL_LIBS := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Macros and hardened blocks, as the level's settings give them to the layout.
# SYNTH_BLACKBOXES names the modules whose RTL stands in the file list but which
# synthesis takes from their Liberty view.
SYNTH_MACRO_LIBS ?= $(ADDITIONAL_LIBS)
SYNTH_MACRO_LEFS ?= $(ADDITIONAL_LEFS)

# Cells kept out of the netlist. Beside the platform's list: DFFHQx4, the only
# flop with Q, which has no scan twin, and the scan flops, which come in by the
# swap after the floorplan.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) SDF* DFFHQx4*

# The layout also frees the HB delay cells, which the platform's *xp* pattern
# bars: hold repair then needs about one delay cell where it took three buffers.
# The patterns name every other fractional-drive cell by its first letter.
LETTERS_BUT_H := A B C D E F G I J K L M N O P Q R S T U V W X Y Z
FLOW_DONT_USE := *x1p*_ASAP7* $(foreach letter,$(LETTERS_BUT_H),$(letter)*xp*_ASAP7*) HAxp*_ASAP7* ICG* DFFHQx4*

# SYNTHESIS
SYNTH_NETLIST := $(BUILD)/synth.v
SYNTH_REPORTS := $(BUILD)/synth

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis is redone only when its inputs changed in content: the files it reads
# and the settings it is given, stamped beside the netlist.
SYNTH_INPUTS := $(addprefix $(ROOT)/,$(RTL_FILES)) $(SYNTH_MACRO_LIBS) $(SDC_FILE) $(ROOT)/tools/synth.tcl
SYNTH_SETTINGS := $(DESIGN_NAME) $(RTL_FILES) $(SLOW_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_BLACKBOXES) \
  $(CELL_LEFS) $(SYNTH_MACRO_LEFS) $(SYNTH_DONT_USE)
SYNTH_STAMP := $(BUILD)/synth.stamp

$(SYNTH_NETLIST): $(SYNTH_INPUTS) $(LEVEL_CONFIG)
	@test -n "$(RTL_FILES)" || { echo "No RTL files: $(DESIGN_JSON) is missing or has no files" >&2; exit 1; }
	@mkdir -p $(BUILD)
	@{ cat $(SYNTH_INPUTS); echo "$(SYNTH_SETTINGS)"; } | sha256sum | cut -d' ' -f1 > $(SYNTH_STAMP).new
	@if test -f $@ && cmp -s $(SYNTH_STAMP).new $(SYNTH_STAMP); then \
	  echo "Synthesis inputs unchanged in content: $@ kept"; touch $@; rm $(SYNTH_STAMP).new; exit 0; fi; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) synth-run && \
	mv $(SYNTH_STAMP).new $(SYNTH_STAMP)

.PHONY: synth-run
synth-run:
	mkdir -p $(SYNTH_REPORTS)
	cd $(ROOT) && env \
	  SYNTH_TOP=$(DESIGN_NAME) \
	  SYNTH_FILES="$(RTL_FILES)" \
	  SYNTH_SDC=$(SDC_FILE) \
	  SYNTH_SDC_HELPER=/opt/signoff/sdc.tcl \
	  SYNTH_LIBS="$(SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	  SYNTH_LEFS="$(CELL_LEFS) $(SYNTH_MACRO_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
	  SYNTH_THREADS=$(NUM_CORES) \
	  SYNTH_NETLIST=$(SYNTH_NETLIST).tmp \
	  SYNTH_REPORTS=$(SYNTH_REPORTS) \
	  /usr/bin/time -f 'Elapsed time: %e s, peak memory %M KB' \
	  $(SYNTHESIS_EXE) --run-record $(SYNTH_REPORTS)/run.json $(ROOT)/tools/synth.tcl \
	  > $(SYNTH_REPORTS)/synth.log 2>&1 || { tail -30 $(SYNTH_REPORTS)/synth.log; exit 1; }
	mv $(SYNTH_NETLIST).tmp $(SYNTH_NETLIST)
	@grep -h -E "FLOW-040|Elapsed" $(SYNTH_REPORTS)/synth.log || true

# LAYOUT
# The flow takes the netlist as it stands. 1_2_yosys.v and its SDC are copied
# here and marked old for the flow's make, which would otherwise redo every stage.
# Marked old, they no longer start the later stages, so a new netlist removes the
# first database instead.
RESULTS := $(BUILD)/orfs/results/asap7/$(DESIGN_NICKNAME)/base

# Settings of the router's own, as hooks of this folder: the top has its clock schedule built as skew, turns off
# the crosstalk cures of nets over the banks and repairs hold only in part before routing, and mends hold on the
# routed top with extracted parasitics.
PNR_HOOKS_otr_top := PRE_CTS_TCL=$(ROOT)/tools/hooks/otr_top_pre_cts.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(ROOT)/tools/hooks/otr_top_pre_grt.tcl \
  POST_DETAIL_ROUTE_TCL=$(ROOT)/tools/hooks/otr_top_post_route.tcl

# STAGE STAMPS
# A stage is redone when the content of a script or setting that it reads has
# changed, whatever the files' dates: the stamps compare each stage's hooks, the
# scripts they source and the level's settings, and remove the results from the
# first stage that changed on. Synthesis and cleaning need no stamps.
STAMP_HOOKS := PRE_FLOORPLAN_TCL FOOTPRINT_TCL IO_CONSTRAINTS MACRO_PLACEMENT_TCL TAPCELL_TCL PDN_TCL \
  POST_FLOORPLAN_TCL SDC_FILE PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL POST_RESIZE_TCL POST_DETAIL_PLACE_TCL \
  PRE_CTS_TCL POST_CTS_TCL PRE_GLOBAL_ROUTE_TCL FASTROUTE_TCL POST_GLOBAL_ROUTE_TCL PRE_DETAIL_ROUTE_TCL \
  POST_DETAIL_ROUTE_TCL PRE_FINAL_REPORT_TCL OTR_BANK_LEF OTR_BANK_LIB_SLOW OTR_BANK_LIB_FAST ADDITIONAL_GDS
STAMP_COMMAND := python3 $(ROOT)/scripts/stage_stamps.py --results $(RESULTS) --config $(LEVEL_CONFIG) \
  $(foreach name,$(STAMP_HOOKS),$(if $($(name)),--setting $(name)=$($(name)))) \
  $(foreach hook,$(PNR_HOOKS_$(LEVEL)),--setting $(hook)) \
  --folder $(ROOT)/flow/$(LEVEL) --folder $(ROOT)/flow/common --folder $(ROOT)/tools/hooks

ifneq ($(filter-out clean synth synth-run abstract-run signoff-libs stamps-adopt,$(or $(MAKECMDGOALS),layout)),)
STAMP_OUTPUT := $(shell $(STAMP_COMMAND) || echo "stage_stamps: FAILED")
ifneq ($(findstring FAILED,$(STAMP_OUTPUT))$(findstring cannot run,$(STAMP_OUTPUT)),)
$(error $(STAMP_OUTPUT))
endif
ifneq ($(STAMP_OUTPUT),)
$(info $(STAMP_OUTPUT))
endif
endif

# Takes a build made before the stamps as it stands.
.PHONY: stamps-adopt
stamps-adopt:
	$(STAMP_COMMAND) --adopt
	{ cat $(SYNTH_INPUTS); echo "$(SYNTH_SETTINGS)"; } | sha256sum | cut -d' ' -f1 > $(SYNTH_STAMP)

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LEVEL_CONFIG) \
  $(PNR_HOOKS_$(LEVEL)) \
  WORK_HOME=$(BUILD)/orfs \
  FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# A netlist equal in content to the one in place is not copied, so that its date
# starts no stage.
$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(SDC_FILE)
	mkdir -p $(RESULTS)
	if cmp -s $(SYNTH_NETLIST) $@ && cmp -s $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc; then \
	  echo "Netlist and constraints unchanged in content"; else \
	  cp $(SYNTH_NETLIST) $@ && cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc && \
	  rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc; fi

.PHONY: floorplan place cts grt route
floorplan place cts grt route: $(RESULTS)/1_2_yosys.v
	$(ORFS) $@

$(RESULTS)/%.odb: $(RESULTS)/1_2_yosys.v
	$(ORFS) $@

# MACRO VIEWS FOR SIGN-OFF
# Run-time copies, without internal power, of the Liberty files that the level's
# settings name in SIGNOFF_POWERLESS_LIBS, for sign-off to read in their place.
SIGNOFF_LIB_DIR := $(BUILD)/signoff_libs
SIGNOFF_LIBS := $(addprefix $(SIGNOFF_LIB_DIR)/,$(notdir $(SIGNOFF_POWERLESS_LIBS)))

.PHONY: signoff-libs
signoff-libs: $(SIGNOFF_LIBS)

$(SIGNOFF_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib $(ROOT)/flow/common/liberty_without_power.py
	mkdir -p $(SIGNOFF_LIB_DIR)
	python3 $(ROOT)/flow/common/liberty_without_power.py $< $@

# FINAL LEVEL
# The routed level as sign-off and the level above read it: database, DEF (OpenROAD
# cannot read laypnr's database), GDS, netlist and parasitics, under build/LEVEL/final.*.
FINAL_FILES := odb def gds v spef

.PHONY: finish
# The flow's GDS merge depends on its phony KLayout check, so that check is marked old
# here: the merge then runs only when the routed level changed. A final file equal in
# content to the one in place keeps its date, so that nothing downstream runs again.
finish: $(RESULTS)/1_2_yosys.v $(SIGNOFF_LIBS)
	$(ORFS) finish -o check-klayout
	$(foreach ext,$(FINAL_FILES),(cmp -s $(RESULTS)/6_final.$(ext) $(BUILD)/final.$(ext) || \
	  cp $(RESULTS)/6_final.$(ext) $(BUILD)/final.$(ext)) && ) true
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) $(BUILD)/final.png

$(RESULTS)/6_final.odb: $(RESULTS)/1_2_yosys.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) finish

$(BUILD)/final.png: $(BUILD)/final.def $(ROOT)/flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl \
	  RUN_LOG_NAME_STEM=6_picture OPENROAD_EXE=$(PICTURE_EXE) \
	  PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_PIXELS=360

# Any other target of the flow, such as orfs-clean_place or orfs-gui_place.
orfs-%:
	$(ORFS) $*

# PLACED LEVEL
# laypnr writes the timing report and the DEF, which OpenROAD reads for the picture.
PLACED_DEF := $(BUILD)/placed.def

.PHONY: placed
placed: $(PLACED_DEF) $(BUILD)/placed.png

$(PLACED_DEF): $(RESULTS)/3_place.odb $(ROOT)/flow/common/report_placed.tcl
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed \
	  PLACED_DEF=$@ PLACED_REPORT=$(BUILD)/placed_timing.txt
	@head -4 $(BUILD)/placed_timing.txt

$(BUILD)/placed.png: $(PLACED_DEF) $(ROOT)/flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl \
	  RUN_LOG_NAME_STEM=3_picture OPENROAD_EXE=$(PICTURE_EXE) \
	  PICTURE_DEF=$< PICTURE_FILE=$@

# ABSTRACT
# LEF and one Liberty a corner, each corner in a session of its own, from the
# stage named by VIEW_STAGE: the placed level unless the level's settings name a
# later one (6_final, read with its extracted parasitics).
# The views are named by the sign-off corners: slow SS, typical TT, fast FF.
VIEW_STAGE ?= 3_place
VIEW_DIR := $(BUILD)/views
VIEWS := slow:SS typical:TT fast:FF

VIEW_NAMES := $(foreach view,$(VIEWS),$(word 2,$(subst :, ,$(view))))
VIEW_FILES := $(VIEW_DIR)/$(DESIGN_NAME).lef $(foreach name,$(VIEW_NAMES),$(VIEW_DIR)/$(DESIGN_NAME)_$(name).lib)
VIEW_STAMP := $(BUILD)/views.stamp

.PHONY: abstract
abstract: $(VIEW_STAMP)

# Redone only when the stage's files, the script, the corner libraries or the
# settings changed in content, since the level above reads the views by date.
# Only the flow reads the platform's settings, so the corner lists here hold the
# block libraries alone, and the kit's libraries are stamped by name.
VIEW_LIBS := $(sort $(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES))
VIEW_INPUTS := $(RESULTS)/$(VIEW_STAGE).odb $(ROOT)/flow/common/write_views.tcl $(VIEW_LIBS)
VIEW_STAGE_FILES := $(RESULTS)/$(VIEW_STAGE).sdc $(if $(filter 6_final,$(VIEW_STAGE)),$(RESULTS)/6_final.spef)
VIEW_SETTINGS := $(DESIGN_NAME) $(VIEW_STAGE) $(VIEWS) $(VIEW_LIBS) \
  $(foreach name,$(VIEW_NAMES),$(subst _SS_,_$(name)_,$(SLOW_CELL_LIBS)))

# The views are prerequisites too. A missing one has an empty rule, so that the
# stamp is checked again, and a new stamp is dated after the views it covers.
$(VIEW_STAMP): $(VIEW_INPUTS) $(LEVEL_CONFIG) $(ROOT)/tools/flow.mk $(VIEW_FILES)
	@{ cat $(VIEW_INPUTS) $(VIEW_STAGE_FILES); echo "$(VIEW_SETTINGS)"; } | sha256sum | cut -d' ' -f1 > $@.new
	@if $(foreach file,$(VIEW_FILES),test -f $(file) && ) cmp -s $@.new $@; then \
	  echo "View inputs unchanged in content: $(VIEW_DIR) kept"; touch $@; rm $@.new; exit 0; fi; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) abstract-run && \
	mv $@.new $@ && touch $@

$(VIEW_FILES):

# The sessions write into a folder of their own first. A view equal in content
# to the one in place is not moved, so that its date starts no stage above.
VIEW_NEW_DIR := $(BUILD)/views.new

.PHONY: abstract-run
abstract-run:
	rm -rf $(VIEW_NEW_DIR)
	$(foreach view,$(VIEWS),$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(word 2,$(subst :, ,$(view))) CORNERS=$(word 1,$(subst :, ,$(view))) \
	  VIEW_NAME=$(word 2,$(subst :, ,$(view))) VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(VIEW_NEW_DIR) \
	  VIEW_LEF=$(if $(filter slow:%,$(view)),1,0) && ) true
	mkdir -p $(VIEW_DIR)
	@for file in $(notdir $(VIEW_FILES)); do \
	  if cmp -s $(VIEW_NEW_DIR)/$$file $(VIEW_DIR)/$$file; then echo "$$file unchanged in content: kept"; \
	  else mv $(VIEW_NEW_DIR)/$$file $(VIEW_DIR)/$$file && echo "$$file written" || exit 1; fi; done
	rm -rf $(VIEW_NEW_DIR)

# The constraints of each mode as the timer reads them on the final database,
# written flat for the level above.
MODES := func shift

MODE_SDC_FILES := $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN_NAME)_$(mode).sdc)
MODE_SDC_STAMP := $(BUILD)/mode_sdc.stamp
MODE_SDC_INPUTS := $(RESULTS)/6_final.odb $(SDC_FILE) $(ROOT)/flow/common/write_mode_sdc.tcl /opt/signoff/sdc.tcl

.PHONY: mode-sdc
mode-sdc: $(MODE_SDC_STAMP)

# Written again only when the final database, the constraints or the script changed in content.
$(MODE_SDC_STAMP): $(MODE_SDC_INPUTS) $(MODE_SDC_FILES)
	@{ cat $(MODE_SDC_INPUTS); echo "$(MODES)"; } | sha256sum | cut -d' ' -f1 > $@.new
	@if $(foreach file,$(MODE_SDC_FILES),test -f $(file) && ) cmp -s $@.new $@; then \
	  echo "Mode constraint inputs unchanged in content: $(MODE_SDC_FILES) kept"; touch $@; rm $@.new; exit 0; fi; \
	$(foreach mode,$(MODES),$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_mode_sdc.tcl \
	  RUN_LOG_NAME_STEM=mode_sdc_$(mode) VIEW_MODE=$(mode) VIEW_SDC=$(SDC_FILE) VIEW_DIR=$(VIEW_DIR) && ) \
	mv $@.new $@

$(MODE_SDC_FILES):

.PHONY: early
early: $(PLACED_DEF)
	cd $(ROOT) && $(SIGNOFF_EXE) run signoff/$(LEVEL).toml --early $(PLACED_DEF)

.PHONY: clean
clean:
	rm -rf $(BUILD)/orfs $(SYNTH_NETLIST) $(SYNTH_STAMP) $(SYNTH_REPORTS) $(PLACED_DEF) $(BUILD)/placed.png $(VIEW_DIR) \
	  $(VIEW_STAMP) $(MODE_SDC_STAMP) $(addprefix $(BUILD)/final.,$(FINAL_FILES) png) $(SIGNOFF_LIB_DIR)
