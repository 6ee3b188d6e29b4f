# ----------------------------------------------------------------------------
# config_route.mk  ORFS settings from the clock tree to the GDS
# ----------------------------------------------------------------------------

# The stages up to placement read config.mk alone, so that their content
# hashes stay the same when a setting below changes.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_ROOT)/flow/setup/tech_route.mk

# ============================================================================
# Clock tree
# ============================================================================

# A leaf buffer drives at most 20 clock pins within 40 um, which keeps the
# clock-pin slew near 30 ps at the typical corner, half the limit. The
# builder's own trunk rule and dummy loads are left out: post_cts.tcl gives
# the trunk its rule, and the dummies are cells outside the clock list. The
# buffer list is the set-up's SLVT list.
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 40
# The builder counts clock gates as macro sinks and by default clusters them
# four at a time within 168 um, which gave a five-level gate tree with leaf
# wires up to 65 um and set the latest unpadded branch at 373.7 ps (SS, run
# cts-8). Up to ten gates within 50 um take one level off that tree.
export CTS_GATE_CLUSTER_SIZE     = 10
export CTS_GATE_CLUSTER_DIAMETER = 50
# Global routing lays long clock nets as staircases, and their wire reads
# up to five times the tree's estimate. With a buffer at least every 80 um
# along the tree's branches the global-route insertion fell from 418.0 to
# 385.8 ps (runs cts-17 and cts-18), though the tree's own figure rose 10 ps.
export CTS_BUF_DISTANCE          = 80
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $(CTS_GATE_CLUSTER_SIZE) -macro_clustering_max_diameter $(CTS_GATE_CLUSTER_DIAMETER) \
    -distance_between_buffers $(CTS_BUF_DISTANCE) \
    -buf_list {$(CTS_BUF_LIST)} -apply_ndr none -dont_use_dummy_load

export PRE_CTS_TCL = $(FLOW_ROOT)/flow/scripts/pre_cts.tcl

# Hold margin in ps on the SRAM inputs, on top of the flow's hold margin,
# for the repair after the tree and at global route (sram_hold_margin.tcl)
export FLOW_SRAM_HOLD_MARGIN = 10

# Repair after the tree and at global route works on the worst tenth of the
# failing endpoints. On all of them, the tree's repair ran past 15 minutes
# with the worst slack unchanged.
export TNS_END_PERCENT = 10

# The stock reports time paths from inputs that select the clock ahead of
# their reference pins, which does not finish; the hooks report slack.
export SKIP_REPORT_METRICS = 1

# ============================================================================
# Global route
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_ROOT)/flow/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_ROOT)/flow/scripts/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Run grt-2 (chains regrouped by clock leaf) ended its 30 rip-up rounds with
# 45 overflowing edges at 23.8% usage, in gcells at x = 161 um beside the
# reorder-buffer macros, and the stock script stops there (GRT-0116). The
# count had levelled off after round 20. The route goes on with that
# overflow for the detailed router to clear, and the run records it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose -allow_congestion

# ============================================================================
# Detailed route
# ============================================================================

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# On the first detailed route (cts-3 database) iteration 0 took 45 minutes
# and left 60,268 violations, iteration 1 62 minutes and 15,587. Route-7
# reached no violation at iteration 7, its first stubborn-tile iteration.
# Closure-1 reached one violation at iteration 7 and kept that marker,
# unchanged, through iteration 30: iterations 8 to 30 took 1 h 50 min and
# removed nothing. The router ends with iteration 10, after two stubborn-tile
# iterations, and its violations are reported.
export DETAILED_ROUTE_END_ITERATION = 10
