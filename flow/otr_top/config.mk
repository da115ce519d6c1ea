OTR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
OTR_FLOW := $(OTR_ROOT)/flow/otr_top
export FLOW_COMMON_DIR := $(OTR_ROOT)/flow/common

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = otr_top
export DESIGN_NICKNAME = otr_top
export VERILOG_FILES = $(filter-out $(OTR_ROOT)/rtl/otr_bank%.sv $(OTR_ROOT)/rtl/otr_sram_128x64.sv, \
                       $(sort $(wildcard $(OTR_ROOT)/rtl/*.sv)))
export SYNTH_BLACKBOXES = otr_bank
RTL_FILES := $(patsubst $(OTR_ROOT)/%,%,$(VERILOG_FILES))
export SDC_FILE = $(OTR_ROOT)/constraints/otr_top.sdc

# The flow times func with scan_en left free, so that shift paths get hold repair.
export TIMING_MODE = flow

# HARDENED BANK AND QUOTA SRAM
# The bank's abstract and its slow and fast timing views come from the bank's own flow.
OTR_BANK_VIEWS ?= $(OTR_ROOT)/build/otr_bank/views
export OTR_BANK_LEF ?= $(OTR_BANK_VIEWS)/otr_bank.lef
export OTR_BANK_LIB_SLOW ?= $(OTR_BANK_VIEWS)/otr_bank_SS.lib
export OTR_BANK_LIB_FAST ?= $(OTR_BANK_VIEWS)/otr_bank_FF.lib
OTR_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
OTR_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
# The quota table's Liberty gives it about 6 mW of clock energy at this clock, against the specification's
# 1.0 mW estimate, which sign-off adds. Sign-off reads a copy without the internal power.
export SIGNOFF_POWERLESS_LIBS = $(OTR_SRAM_LIB)

export REGISTER_FILE_LEFS = $(OTR_BANK_LEF) $(OTR_SRAM_LEF)
export REGISTER_FILE_LIBS = $(OTR_BANK_LIB_SLOW) $(OTR_SRAM_LIB)
export ADDITIONAL_LEFS = $(REGISTER_FILE_LEFS)
export ADDITIONAL_LIBS = $(REGISTER_FILE_LIBS)
export ADDITIONAL_GDS = $(OTR_ROOT)/build/otr_bank/final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*

# CORNERS
# Synthesis and the single-corner steps take the slow corner; repair sees slow and fast together. The first
# threshold gives the flops and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(OTR_BANK_LIB_SLOW) $(OTR_SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(OTR_BANK_LIB_FAST) $(OTR_SRAM_LIB)

# FLOORPLAN
# Sizes in um. The outline follows from the bank's abstract in geometry.tcl. The centre channel carries the west
# pins to the spine, so it is wider than the other two, within the 10 um that plain channels may have.
export OTR_CORE_MARGIN = 0.96
export OTR_CHANNEL = 8.0
export OTR_CENTRE_CHANNEL = 10.0
export OTR_SPINE = 80.0
export OTR_STRIP = 12.0
export OTR_KEEP_OUT = 1.08
export OTR_SRAM_GAP = 4.0
export PRE_FLOORPLAN_TCL = $(OTR_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(OTR_FLOW)/pins.tcl
export OTR_CPU_PIN_ORDER = $(OTR_ROOT)/build/otr_top/cpu_pin_order.csv
export MACRO_PLACEMENT_TCL = $(OTR_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# The response path's regions are sized from their members' area at this utilization, below the placement
# density, to leave room for repair buffers and for the cells that share them.
export OTR_REGION_UTILIZATION = 0.45
export TAPCELL_TCL = $(OTR_FLOW)/tapcell.tcl

# POWER GRID
# M8 and M9 straps of 0.8 um, VDD and VSS side by side every 15 um. The CPU buses keep off the M7 tracks under them.
export OTR_STRAP_PITCH = 15.0
export OTR_STRAP_WIDTH = 0.8
export OTR_STRAP_OFFSET = 10.0
export OTR_M5_PITCH = 10.8
export PDN_TCL = $(OTR_FLOW)/pdn.tcl

# SCAN
# The top's own flops form chains 64 to 94 on clk and chain 95 on pclk. The banks' chains 0 to 63 are wired in
# the RTL. No chain may end on a synchronizer's first stage.
export POST_FLOORPLAN_TCL = $(OTR_FLOW)/post_floorplan.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = clk 64 31 pclk 95 1
export SCAN_MAX_CHAIN = 1000
export SCAN_PORT_BUFFER = BUFx3_ASAP7_75t_L
export SCAN_EXCLUDE = *u_reset_sync*
export SCAN_SYNC_FIRST = *u_sync_*.stage*

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(OTR_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(OTR_FLOW)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(OTR_FLOW)/post_detail_place.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# One tree from the clk pin on the west edge at mid-height, with its root buffer beside the pin in the centre
# channel. BUFx8 to BUFx16f drive the branches and clusters, and the slew aim of 50 ps at the slow corner
# leaves the typical corner under the kit's 60 ps. The two smaller sizes let the builder make the scheduled leads
# below, which are shorter than a large buffer's delay. The banks' flops are balanced against the top's through the
# insertion delay in the banks' timing views (about 155 ps at the slow corner). The registers behind the data
# inputs are scheduled earlier than the rest (pre_cts.tcl).
export PRE_CTS_TCL = $(OTR_FLOW)/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L -max_skew 30 -max_slew 50
export MIN_CLK_ROUTING_LAYER = M4

# The port budgets follow the built tree, so the constraints are read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(OTR_FLOW)/post_cts.tcl
export OTR_TOP_SDC = $(SDC_FILE)

# Hold is repaired at both corners to 8 ps of slack beyond the uncertainty, from the placement estimate. The
# ends that still miss 5 ps are mended on the routed top with extracted parasitics, whose own reading of hold
# came out up to 0.7 ps better than sign-off's, so the repair after the tree keeps 3 ps more than that aim.
export HOLD_SLACK_MARGIN = 8

# FINISH
export PRE_FINAL_REPORT_TCL = $(OTR_FLOW)/pre_final_report.tcl

# VIEWS
# The chip places the routed top, so its abstract and timing views come from the
# final database and its extracted parasitics.
export VIEW_STAGE = 6_final
# The typical view reads the bank's typical view; the register file has only one.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(OTR_BANK_VIEWS)/otr_bank_TT.lib $(OTR_SRAM_LIB)
