export DESIGN_NAME = mcc_channel
export DESIGN_NICKNAME = mcc_channel
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
PDK_ROOT ?= /opt/pdk

export WORK_HOME ?= $(PROJECT_ROOT)/build/flow/mcc_channel
export FLOW_VARIANT ?= base
export NUM_CORES = 8

# Sources
# RTL_FILE_LIST=build/flow_stub/files.f runs the flow's stand-in netlist.
export RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files.f

RTL_LIST_DIR := $(dir $(abspath $(RTL_FILE_LIST)))
RTL_LIST_ENTRIES := $(filter %.sv %.v,$(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_FILE_LIST) 2>/dev/null))
export VERILOG_FILES = $(foreach file,$(RTL_LIST_ENTRIES),$(firstword $(wildcard $(PROJECT_ROOT)/$(file) $(RTL_LIST_DIR)$(file)) $(file)))
export SYNTH_HDL_FRONTEND = slang
# The flow times the functional mode with scan enable left free
export SDC_FILE = $(PROJECT_ROOT)/constraints/mcc_channel.flow.sdc
export FLOW_SDC = $(SDC_FILE)
export FLOW_PROJECT = $(PROJECT_ROOT)

# SRAM views
SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis
# ABC maps against the slow corner, where setup closes.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8138
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1

# Floorplan
export DIE_AREA = 0 0 1253.28 952.56
export CORE_AREA = 4.80 3.78 1248.48 948.78
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/channel_floorplan.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/cut_rows.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/channel_pdn.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl

# Placement
# Timing-driven placement is off. It buffered 5% more area into the channel
# during placement, and the setup repair ahead of legalization meets the
# placed slack without it.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.2
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/after_global_place.tcl
# Spare cells, 1% of the logic cells, in bins of 200 um
export SPARE_SHARE = 0.01
export SPARE_BIN = 200
export SPARE_CLOCK = clk
export SCAN_CHAINS = clk_core:0,1,2,3
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair_timing.tcl

# Clock tree
include $(PROJECT_ROOT)/flow/common.mk
export POST_CTS_TCL = $(FLOW_SCRIPTS)/channel_cts.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/channel_global_route.tcl

# Setup repair margin. In r07 the path from the NCO's cosine register into the
# mixer's product tree met +0.067 ns with global-route parasitics and missed by
# 0.004 ns once extracted, so the channel repairs to 0.2 ns.
export SETUP_SLACK_MARGIN = 0.2
