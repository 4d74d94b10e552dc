# Pelite-BPC, flat on sky130hd

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export PLATFORM = sky130hd
export DESIGN_NAME = pelite_bpc
export WORK_HOME = $(PROJECT_DIR)/build/flow
export NUM_CORES = 8

# Views
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEWS = $(WORK_HOME)/views

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# Synthesis
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
# ABC maps with the typical library, which is about twice as fast as ss at
# 100 C (nand2_1 0.13 against 0.26 ns), so it gets half the clk_smp period.
export ABC_CLOCK_PERIOD_IN_PS = 6250
# The enable flop's scan twin adds 0.39 ns to every path through it.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die_area.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export TAP_DISTANCE = 14
export MACRO_HALO = 2
export TARGET_UTILIZATION = 46
# Placed cell area over synthesized cells plus scan twins, measured on the
# first placed run at LANES = 3 (411,727 against 334,446 um2).
export REPAIR_ALLOWANCE = 0.23
export DIE_ASPECT = 2
export CORE_MARGIN = 10
export CONTROL_CHANNEL = 30
export SHARED_CHANNEL = 52
export DATA_STRIP = 12
export BACK_CLEARANCE = 10
export MAX_DIE_AREA = 3500000
export SCAN_CHAINS = 8
export MAX_ROUTING_LAYER = met4

# Placement
# Timing-driven placement raised a 0.63 target to 0.72 in the spine and the
# global route overflowed there, so the target stays near the 46% outline.
export PLACE_DENSITY_LB_ADDON = 0.05
export PORT_BUFFER = sky130_fd_sc_hd__buf_4
export BUFFER_PORTS_ARGS = -buffer_cell $(PORT_BUFFER)
# Routability-driven placement could not reach its target on the spine
# or on the band: on the band it inflated the cells by 75%, moved them out
# of the routing hotspot to the band's ends and overflowed 899 there
# (runs/route_band.rst, sixth pass). The hotspot gets a partial blockage
# instead (place_blockage.tcl).
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_blockage.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/tie_padding.tcl
# The tie cells of the SRAMs' unused port sit by pins that face back
# clearances, up to 400 um from the nearest row, and a repeater that the
# resizer drops over a turned bank is up to 700 um from the spine (limits in
# um).
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 700}
# The placement optimizer takes the turned banks' edges, 905.5 sites apart,
# for the site grid and stops on misaligned cells (bad optional access).
export ENABLE_DPO = 0

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

include $(FLOW_DIR)/backend.mk
