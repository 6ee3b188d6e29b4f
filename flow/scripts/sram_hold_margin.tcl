# ----------------------------------------------------------------------------
# sram_hold_margin.tcl  Extra hold margin on the SRAM inputs in the flow
# ----------------------------------------------------------------------------

# Sourced in the tree stage after its constraints are read. Hold into an
# SRAM input loses up to about 15 ps from global-route parasitics to the
# extracted layout, more than the flow's hold margin, and after routing
# the repair stage has no cell to slow on such a path, whose register
# drives the macro pin through one inverter (run crossing-2). So the hold
# repair after the tree and at global route works to a larger margin on
# the macros' clock pins. A pin's uncertainty replaces the clock's for
# setup and hold alike, so the pins take the clock's setup uncertainty, as
# the constraints give it, and its hold uncertainty plus
# FLOW_SRAM_HOLD_MARGIN. The setting is written into the stage's
# constraints (4_cts.sdc), which the global-route stage reads; sign-off
# and the hand-off views read the block's own constraints.
set sdc_file [open $::env(FLOW_SDC_FILE)]
set sdc_text [read $sdc_file]
close $sdc_file
foreach check {setup hold} {
    if {![regexp -line "^set_clock_uncertainty\\s+-$check\\s+(\[0-9.\]+)\\s+\\\[all_clocks\\\]" $sdc_text -> clock_uncertainty($check)]} {
        utl::error FLW 921 "sram_hold_margin: no $check uncertainty on all clocks in $::env(FLOW_SDC_FILE)"
    }
}
set clock_hold_uncertainty $clock_uncertainty(hold)
set sram_hold_uncertainty [expr {$clock_hold_uncertainty + $::env(FLOW_SRAM_HOLD_MARGIN)}]
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "clk"} {
            lappend sram_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
if {![llength $sram_clock_pins]} {
    utl::error FLW 920 "sram_hold_margin: no macro clock pin found"
}
set_clock_uncertainty -setup $clock_uncertainty(setup) $sram_clock_pins
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
puts [format "sram_hold_margin: setup / hold uncertainty %.1f / %.1f ps on %d macro clock pins" \
    $clock_uncertainty(setup) $sram_hold_uncertainty [llength $sram_clock_pins]]
