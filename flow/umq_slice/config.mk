FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(FLOW_ROOT)/flow/umq_slice
include $(FLOW_ROOT)/flow/lib/common.mk

export DESIGN_NAME = umq_slice
export DESIGN_NICKNAME = umq_slice

# design
export VERILOG_FILES = $(sort $(filter-out %/umq_top%.sv,$(wildcard $(FLOW_ROOT)/rtl/*.sv)))
export SDC_FILE = $(FLOW_ROOT)/constraints/umq_slice.func.sdc
export FLOW_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/outline.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan.tcl
export SCAN_CHAINS_TCL = $(BLOCK_DIR)/chains.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/place_repair.tcl
# slew is repaired 20% inside the limit: in run c03 one wire of 48 um came out at 325.8 ps
# after routing where the placement estimate had it inside the 320 ps limit
export SLEW_MARGIN = 20

# clock tree
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ECO stages (FLOW_VARIANT eco): the RVT cells, which have the footprints and pin shapes of
# the LVT and SLVT cells, for the routed repair's hold swaps (flow/lib/hold_vt.tcl); no
# other step may use them. Synthesis reads LIB_FILES, which stays as it is
ifeq ($(FLOW_VARIANT),eco)
export ECO_HOLD_VT = 1
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export SLOW_LIB_FILES += $(subst PLACEHOLDER,R,$(WC_NLDM_LIB_FILES_T))
export FAST_LIB_FILES += $(subst PLACEHOLDER,R,$(BC_NLDM_LIB_FILES_T))
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(subst PLACEHOLDER,R,$(TC_NLDM_LIB_FILES_T))
override DONT_USE_CELLS += *_ASAP7_75t_R
# the fillers of RVT as well: the detailed placer fills the gaps beside an RVT cell with
# RVT fillers only (run e05's chain: DPL-0050 at ECO B's refill after ECO A's hold swap);
# set here, the platform's default list (LVT, then SLVT) is not taken, so LVT is named
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix R,$(FILL_CELLS_T))
endif
