# ----------------------------------------------------------------------------
# shift_hold.tcl  Hold repair under the scan-shift constraints
# ----------------------------------------------------------------------------

# A session of its own on the global-route database. The functional
# constraints hold scan_en at 0, so no scan input is timed there and the
# earlier repairs leave the scan links alone; route-5 extracted at -27.3 ps
# of shift-mode hold at FF on them (run signoff-3). Here the shift
# constraints are read in place of the functional ones, and hold is
# repaired with the flow's margin on the parasitics of the stored global
# route. The shift clock's 10 ns period leaves setup free.
# A fresh global route here gave the detailed router a route that no
# setup repair had judged (run corr-1), so the stored one is kept and only
# the new buffers' nets are routed incrementally.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_1_grt.odb 5_1_grt_shift.sdc
# Registers behind clock gates are timed only with scan_en released
source $::env(FLOW_ROOT)/flow/scripts/shift_view.tcl

if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
}

# ---------------------------------------------------------------- stored global route
source $::env(FLOW_ROOT)/flow/scripts/route_layers.tcl
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing

# ---------------------------------------------------------------- repair
set before_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]
set before_buffers [llength [get_cells -quiet hold*]]
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental
log_cmd estimate_parasitics -global_routing
set after_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]
set added [expr {[llength [get_cells -quiet hold*]] - $before_buffers}]
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
puts [format "shift_hold: hold WNS %.1f ps before, %.1f ps after, %d hold buffers added, margin %s ps" \
    $before_ps $after_ps $added $::env(HOLD_SLACK_MARGIN)]
