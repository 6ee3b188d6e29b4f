# ----------------------------------------------------------------------------
# config.mk  ORFS settings for ulmac on ASAP7
# ----------------------------------------------------------------------------

export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SETUP ?= $(FLOW_ROOT)/build/flow/setup
FLOORPLAN_SCRIPTS = $(FLOW_ROOT)/flow/scripts/floorplan

# Technology set-up: cell lists, layers, corners and stage margins
include $(FLOW_ROOT)/flow/setup/tech.mk

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME     = ulmac
export DESIGN_NICKNAME = ulmac

FLOW_VERILOG_FILES    ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.v))
export VERILOG_FILES   = $(FLOW_VERILOG_FILES)
export SDC_FILE        = $(FLOW_ROOT)/flow/constraints/ulmac_func.sdc
export FLOW_SDC_FILE   = $(SDC_FILE)

# ============================================================================
# Macros
# ============================================================================

SRAM_NAMES             = fakeram_256x128 fakeram_256x64 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# ============================================================================
# Run control
# ============================================================================

export NUM_CORES ?= 4
export OR_SEED    = 42

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HIERARCHICAL   = 0
export SYNTH_HIER_SEPARATOR = .

# ============================================================================
# Floorplan
# ============================================================================

# The outline, macros, pins, taps and grid come from the floorplan scripts;
# the outline script sets DIE_AREA and CORE_AREA before the rows are made.
# The outline was frozen with the RTL (the limits' die-area goal, 57,364.5
# um2), so it is given here and the script keeps it: recomputed from the
# mended RTL's synthesized area, it grew by one 8-row step (run crossing-1).
export DIE_AREA  = 0 0 282.528 203.040
export CORE_AREA = 2.16 2.16 280.368 200.880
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

# place_repair.tcl repairs setup to the set-up's placement margin
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/post_global_place.tcl
# fanout_limit.tcl gives the placement's repair_design a fanout limit
export PRE_RESIZE_TCL        = $(FLOW_ROOT)/flow/scripts/fanout_limit.tcl
export FLOW_MAX_FANOUT       = 64
export POST_RESIZE_TCL       = $(FLOW_ROOT)/flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/connect_supplies.tcl

# ============================================================================
# Clock tree
# ============================================================================

# Port budgets follow the built tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/scripts/post_cts.tcl
