# ----------------------------------------------------------------------------
# pre_global_route.tcl  Scan enable tree, margins of the repair
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- scan enable
# The functional constraints hold scan_en by case analysis, so no earlier
# repair buffers it, and it reaches all 17,800 scan flops. The shift mode
# times it, so it is buffered here with the case analysis lifted.
log_cmd estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
log_cmd repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect

# ---------------------------------------------------------------- layer adjustment
# The platform keeps a quarter of every layer's tracks in reserve. With the
# chains regrouped by clock leaf, run grt-3 ended its rip-up rounds with 36
# overflowing edges at 23.5% usage, all in one gcell column beside the
# reorder-buffer macros, and the incremental route after repair then ran
# 50 minutes on one thread without ending. A reserve of 15% on M2 to M7
# gives those gcells a track or two more.
set_global_routing_layer_adjustment M2-M7 0.15

# ---------------------------------------------------------------- repair margins
# Hold is repaired after the tree on placement parasitics. On global-route
# parasitics the resizer placed 3,000 hold buffers in 45 minutes and had
# cleared a third of the failing slack, so this stage repairs setup only:
# the hold margin is put out of reach.
set ::env(SETUP_SLACK_MARGIN) $::env(FLOW_SETUP_MARGIN_GRT)
set ::env(HOLD_SLACK_MARGIN)  -1000
