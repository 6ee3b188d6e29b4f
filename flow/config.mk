# ----------------------------------------------------------------------------
# config.mk  ORFS settings for ulmac on ASAP7
# ----------------------------------------------------------------------------

export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SETUP ?= $(FLOW_ROOT)/build/flow/setup
FLOORPLAN_SCRIPTS = $(FLOW_ROOT)/flow/scripts/floorplan

ifeq ($(wildcard $(FLOW_SETUP)/setup.mk),)
  $(error $(FLOW_SETUP)/setup.mk is missing: run 'make setup' first)
endif
include $(FLOW_SETUP)/setup.mk

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME     = ulmac
export DESIGN_NICKNAME = ulmac
export PLATFORM        = asap7

FLOW_VERILOG_FILES    ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.v))
export VERILOG_FILES   = $(FLOW_VERILOG_FILES)
export SDC_FILE        = $(FLOW_ROOT)/flow/constraints/ulmac_func.sdc
export FLOW_SDC_FILE   = $(SDC_FILE)

# ============================================================================
# Technology set-up
# ============================================================================

# RVT gives the flops and clock buffers; SLVT is held to the set-up's cap
export ASAP7_USE_VT          = RVT LVT SLVT
export LAYER_PARASITICS_FILE = $(SETUP_LAYER_RC)
export FLOW_CELLS_TCL        = $(SETUP_CELLS_TCL)
export CTS_BUF_LIST          = $(SETUP_CTS_BUF_LIST_$(PRIMARY_VT_TAG))
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Macros
# ============================================================================

SRAM_NAMES             = fakeram_256x128 fakeram_256x64 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# ============================================================================
# Corners
# ============================================================================

# Synthesis maps at the slow corner; repair sees slow and fast together
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Run control
# ============================================================================

export NUM_CORES ?= 8
export OR_SEED    = 42

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HIERARCHICAL   = 0
export SYNTH_HIER_SEPARATOR = .

# The platform's adder map instantiates FAx1 and HAxp5 whatever the dont-use
# list says, and HAxp5 is barred, so adders are left to ABC
export ADDER_MAP_FILE =

# ============================================================================
# Floorplan
# ============================================================================

# The outline, macros, pins, taps and grid come from the floorplan scripts;
# the outline script sets DIE_AREA and CORE_AREA before the rows are made.
export PRE_FLOORPLAN_TCL    = $(FLOW_ROOT)/flow/scripts/pre_floorplan.tcl
export FLOW_FLOORPLAN_TCL   = $(FLOORPLAN_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOORPLAN_SCRIPTS)/macros.tcl
export TAPCELL_TCL          = $(FLOORPLAN_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(FLOORPLAN_SCRIPTS)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOORPLAN_SCRIPTS)/pins.tcl
export PLACE_PINS_ARGS      = -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/post_global_place.tcl
export POST_RESIZE_TCL       = $(FLOW_ROOT)/flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/connect_supplies.tcl

# ============================================================================
# Setup margins by stage (ps)
# ============================================================================

# Each stage repairs to this much positive slack to cover what the next
# stage loses. On the routed layout of run route-4 the worst setup slack at
# SS fell by 7.3 ps from the tree's placement estimate to extraction (-33.6
# to -40.8 ps), well inside the tree's 25 ps. Global-route parasitics read
# that layout 20 ps pessimistic (-60.7 ps), because they overstate the clock
# tree, so the global-route margin stays small. ORFS erases its own
# SETUP_SLACK_MARGIN outside the stages it knows, so the hooks pass these on.
export FLOW_SETUP_MARGIN_PLACE = 40
export FLOW_SETUP_MARGIN_CTS   = 25
export FLOW_SETUP_MARGIN_GRT   = 10
export HOLD_SLACK_MARGIN       = 10

# ============================================================================
# Clock tree
# ============================================================================

# Port budgets follow the built tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/scripts/post_cts.tcl
