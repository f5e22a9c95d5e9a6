FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(FLOW_ROOT)/flow/umq_top
include $(FLOW_ROOT)/flow/lib/common.mk

export DESIGN_NAME = umq_top
export DESIGN_NICKNAME = umq_top

# design, with the slice as a hardened block
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
export SYNTH_BLACKBOXES = umq_slice
export SYNTH_SCRIPT = $(BLOCK_DIR)/synth.tcl
# the slice's own macros, which its RTL names although it stays a black box here
export SYNTH_EXTRA_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SDC_FILE = $(FLOW_ROOT)/constraints/umq_top.func.sdc
export FLOW_SDC = $(SDC_FILE)

# slice views: early ones abstracted from the slice's placed database, or the final ones
# that make slice-views writes from the routed slice
SLICE_VIEW_SOURCE ?= early
ifeq ($(SLICE_VIEW_SOURCE),early)
SLICE_VIEWS := $(FLOW_ROOT)/build/umq_top/slice_views
else
SLICE_VIEWS := $(FLOW_ROOT)/build/umq_slice/results/asap7/umq_slice/base
export ADDITIONAL_GDS = $(SLICE_VIEWS)/6_final.gds
endif
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/umq_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# the final views carry the slice's clock insertion delay, which stages before the top's
# clock tree would read as a skew against ideal top registers; those stages can be given
# the ideal-clock views from the slice's placement instead (SLICE_LIB_VIEWS)
SLICE_LIB_VIEWS ?= $(SLICE_VIEWS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_LIB_VIEWS)/umq_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_LIB_VIEWS)/umq_slice_fast.lib
# read only where the top's own views are written (make top-views)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_LIB_VIEWS)/umq_slice_typical.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/outline.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# placement
# routed wires on the spine give up to 0.39 ns of slew where placement estimates read
# 0.32 ns, so slew is repaired to 80% of the limit; in run c02 a BUFx2 on a slice's
# search context bit still reached 322.1 ps after routing, so the repair aims at 70%
export SLEW_MARGIN = 30
export PLACE_DENSITY = 0.50
export PRE_RESIZE_TCL = $(BLOCK_DIR)/resize.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan.tcl
export SCAN_CHAINS_TCL = $(BLOCK_DIR)/chains.tcl

# timing repair: in run c02 the resp_ready fan-out (84 loads behind one buffer, and the
# four slices) read +6.8 ps at global route and -33.8 ps after detailed routing in the
# flow's own report, so the top repairs setup to 40 ps instead of the common 15
export SETUP_SLACK_MARGIN = 40
# the setup slack that a hold buffer must leave on its path (flow/lib/hold_calls.tcl)
export HOLD_SETUP_MARGIN = 10

# clock tree
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl

# routing
# the repair after global routing calls setup and hold repair apart, as after the tree
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/hold_calls.tcl
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
