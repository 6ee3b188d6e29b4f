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
# Half of M2 and a third of M3 are kept for pin access. With a flat reserve
# of 15%, the global route of run route-4 put 351,000 gcell tracks of demand
# on M2, and iteration 0 of its detailed route left 45,059 markers, over half
# of them on M2. Rerouted with these reserves (run grt-9), the same database
# routed with no overflow, M2 demand fell to 258,000, and iteration 0 had 24%
# fewer markers at 60% of its work. M4 to M7 keep 15%, which cleared the
# overflow beside the reorder-buffer macros in run grt-3.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.15

# ---------------------------------------------------------------- clock layers
# The tree is built and repaired on clock wires estimated on M5 and M6
# (set_wire_rc -clock in the layer set-up), so clock nets are held to M4 to
# M7, those layers and their neighbours, off the pin layers. The router already
# kept them there: with and without this line the route is the same to the
# micrometre (runs grt-5 and grt-7). Held to M5 to M7, the clock nets' own
# route overflowed horizontally (M6 is then the only horizontal layer, with
# a fifth of it under straps), and the router gave up one trunk rule at a
# time, each followed by 20 rip-up rounds (run grt-6, stopped).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------- repair margins
# Hold is repaired after the tree on placement parasitics, and again here
# on global-route parasitics, where the clock leaves read more wire than
# the tree was built on: on the cts-7 tree, hold read -2.5 ps after the
# tree's repair and -52.3 ps (TNS -685 ps, at the fast corner) on the global
# route, mostly scan links between neighbouring leaves (run grt-5). A repair
# after detailed routing reroutes the whole block, so hold is closed here.
# (On the cts-3 tree, with 15,849 hold buffers at the tree, this repair had
# placed 3,000 buffers in 45 minutes; the regrouped chains leave it little.)
set ::env(SETUP_SLACK_MARGIN) $::env(FLOW_SETUP_MARGIN_GRT)
set ::env(HOLD_SLACK_MARGIN)  0
