# ----------------------------------------------------------------------------
# fanout_limit.tcl  Fanout limit of the placement's design repair
# ----------------------------------------------------------------------------

# Sourced ahead of the placement's repair_design (PRE_RESIZE_TCL). Without a
# fanout limit, repair_design judges a net by slew and capacitance on
# placement parasitics alone, and left single buffers driving up to 149
# loads. Routed, the loads of such a net lie along long detoured wire, and
# one of them, already a BUFx24, slewed up to 461 ps at the fast corner
# against the 320 ps limit, which no later repair can mend without
# rerouting. With the limit, repair_design builds a buffer tree on every
# net with more loads, while cells can still be placed. Nets of 80 to 136
# loads driven by a BUFx10 read within the limit once routed, so 64 leaves
# half the load of the failing net on each driver.
set_max_fanout $::env(FLOW_MAX_FANOUT) [current_design]
puts "fanout_limit: repair_design keeps nets to $::env(FLOW_MAX_FANOUT) loads"
