# ----------------------------------------------------------------------------
# post_global_route.tcl  Test controls, test-mode hold, slack
# ----------------------------------------------------------------------------

# The repairs below are routed incrementally, as the stock repairs are
log_cmd global_route -start_incremental

# ---------------------------------------------------------------- test controls
# The stock repair above leaves nets under case analysis alone, so the
# test-control nets and scan outputs get their slew repair on global-route
# parasitics here. The repair also buffers functional nets that the stock
# setup repair left within the slew limit but above its margin, which
# costs their paths setup, so setup is repaired again to the stage's margin.
log_cmd estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
log_cmd estimate_parasitics -global_routing
log_cmd repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN_GRT) -repair_tns $::env(TNS_END_PERCENT) -verbose

# ---------------------------------------------------------------- test-mode hold
log_cmd estimate_parasitics -global_routing
source $::env(FLOW_ROOT)/flow/scripts/test_mode_hold.tcl
log_cmd detailed_placement
log_cmd global_route -end_incremental

# ---------------------------------------------------------------- setup rounds
# The repairs above judge their new nets on estimates until the incremental
# route lays them, and legalizing the new buffers moves their neighbours:
# on the fanout-limited placement setup fell from +10.0 ps after the repair
# to -15.2 ps once routed. Up to two more rounds repair setup on the routed
# nets while the worst slack lies below half the stage's margin.
for {set round 1} {$round <= 2} {incr round} {
    log_cmd estimate_parasitics -global_routing
    set wns [sta::worst_slack -max]
    puts [format "post_global_route: setup WNS %.1f ps before round %d" $wns $round]
    if {$wns >= $::env(FLOW_SETUP_MARGIN_GRT) / 2.0} {
        break
    }
    log_cmd global_route -start_incremental
    log_cmd repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN_GRT) -repair_tns $::env(TNS_END_PERCENT) -verbose
    log_cmd detailed_placement
    log_cmd global_route -end_incremental
}

# ---------------------------------------------------------------- report
log_cmd estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
