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

# The register files' Liberty gives each file about 6 mW of clock energy at this
# clock, against the specification's estimates of 1.5 mW and 1.0 mW, which
# sign-off adds per file. Sign-off reads copies without the internal power.
export SIGNOFF_POWERLESS_LIBS = $(REGISTER_FILE_LIBS)

# FLOORPLAN
# The core is sized in the floorplan hook from the netlist's area. Its height over
# width makes the top 1.6 times as tall as it is wide, with two columns of banks
# beside the spine and four banks, their channels and the strips in each column.
export CORE_TARGET_UTILIZATION = 62
export BANK_CORE_ASPECT = 1.010
export BANK_DIE_MARGIN = 0.54
export BANK_WEST_MARGIN = 0.54
export BANK_EAST_MARGIN = 3.24
# Pin channel of each macro pair, west to east: tail and data pairs in the north
# row, the tag pair in the south row. The data pairs' channels carry the read
# data of two macros down to the output registers and are wider.
export BANK_NORTH_CHANNELS = 4.32 6.48 6.48
export BANK_SOUTH_CHANNELS = 4.32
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
# One tree of BUFx12f from the clk pin, whose wires the builder estimates on M5.
# The skew bound keeps the registers on port paths within the port-skew window
# (30 ps of the mean); left free, the builder spends skew on timing.
export PRE_CTS_TCL = $(BANK_DIR)/pre_cts.tcl
# The slew aim of 50 ps at the slow corner leaves the typical corner well under
# the kit's 60 ps. Clock nets route on M4 to M6, whose resistance per length is
# close to M5's.
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L -max_skew 25 -max_slew 50
export MIN_CLK_ROUTING_LAYER = M4

# The register files' inputs ask about 50 ps of hold at every corner, so their
# clock is aimed a little ahead of the flops' (ps).
export BANK_MACRO_CLOCK_LEAD = 10

# The port budgets follow the built tree, so the SDC is read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_DIR)/post_cts.tcl
export BANK_SDC = $(SDC_FILE)

# Hold is repaired at the slow and the fast corner with 15 ps in hand, because
# flat timing across both levels reads hold inside a block a few ps worse.
export HOLD_SLACK_MARGIN = 15

# VIEWS
# The top places the routed bank, so its abstract and timing views come from the
# final database and its extracted parasitics.
export VIEW_STAGE = 6_final
