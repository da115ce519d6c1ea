BANK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BANK_DIR)/../..)
export FLOW_COMMON_DIR := $(PROJECT_DIR)/flow/common

# DESIGN
export DESIGN_NAME = otr_bank
export DESIGN_NICKNAME = otr_bank
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/otr_bank.sdc

# The flow times func with the scan controls free, so that shift paths get hold repair.
export TIMING_MODE = flow

# LIBRARIES
# The first threshold gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export REGISTER_FILE_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export REGISTER_FILE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(REGISTER_FILE_LEFS)
export ADDITIONAL_LIBS = $(REGISTER_FILE_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The core is sized in the floorplan hook from the netlist's area.
export CORE_TARGET_UTILIZATION = 62
export BANK_DIE_MARGIN = 0.54
export BANK_WEST_MARGIN = 0.54
export BANK_EAST_MARGIN = 3.24
export BANK_PAIR_CHANNEL = 4.32
export BANK_PAIR_GAP = 0.864
export PLACE_SITE = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_FLOORPLAN_TCL = $(BANK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BANK_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS = $(BANK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BANK_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(BANK_DIR)/pdn.tcl

# SCAN
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = clk 0 8
export SCAN_MAX_CHAIN = 1000
export SCAN_PORT_BUFFER = BUFx3_ASAP7_75t_L
export SCAN_EXCLUDE = *u_reset_sync*

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BANK_DIR)/post_global_place.tcl

# CLOCK TREE
# The port budgets follow the built tree, so the SDC is read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_DIR)/post_cts.tcl
export BANK_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
