# ----------------------------------------------------------------------------
# shift_view.tcl  The flow's shift-mode view: clock gates pass the clock
# ----------------------------------------------------------------------------

# Sourced in the flow's own shift-mode sessions (shift_hold.tcl at global
# route, the shift view of the repair stage and of the ECO scripts), right
# after the shift constraints are read. Sign-off reads those constraints
# unchanged.
#
# The shift constraints hold scan_en at 1. An ICG whose SE is held at 1
# passes no rising edge in OpenSTA, so every register behind a clock gate
# is left untimed in such a session; sign-off times them. On run crossing-1
# the repair stage's shift view read +10.0 ps of hold at FF, while sign-off
# read -41.9 ps from u_apb_registers.hold_wdata[3] (behind the hold-data
# gate) to the scan input of u_apb_registers.core_up; with scan_en released
# in the same session on the same layout, OpenSTA read -41.93 ps on that
# path, sign-off's figure.
#
# Here scan_en is released and the scan flops' own SE pins are held at 1
# instead, so each flop still takes its scan input and the clock passes
# the gates. The gates' SE pins then carry a clock-gating check from the
# scan_en port; scan_en is static through a shift and sign-off holds it by
# case analysis, so hold is not checked on those pins here either.
unset_case_analysis [get_ports scan_en]
set shift_view_flop_se {}
set shift_view_gate_se {}
foreach pin [get_pins -hierarchical */SE] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
        lappend shift_view_gate_se $pin
    } else {
        lappend shift_view_flop_se $pin
    }
}
if {[llength $shift_view_flop_se] == 0 || [llength $shift_view_gate_se] == 0} {
    utl::error FLW 931 "shift_view: [llength $shift_view_flop_se] scan-flop and [llength $shift_view_gate_se] clock-gate SE pins found; both kinds are expected"
}
set_case_analysis 1 $shift_view_flop_se
set_false_path -hold -to $shift_view_gate_se
puts [format "shift_view: scan_en released; SE held at 1 on %d scan flops; %d clock-gate SE pins left out of hold" \
    [llength $shift_view_flop_se] [llength $shift_view_gate_se]]
