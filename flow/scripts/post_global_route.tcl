# ----------------------------------------------------------------------------
# post_global_route.tcl  Test-mode hold, slack on global-route parasitics
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- test-mode hold
log_cmd estimate_parasitics -global_routing
source $::env(FLOW_ROOT)/flow/scripts/test_mode_hold.tcl
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental

# ---------------------------------------------------------------- report
log_cmd estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
