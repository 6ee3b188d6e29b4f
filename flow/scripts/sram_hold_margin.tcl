# ----------------------------------------------------------------------------
# sram_hold_margin.tcl  Extra hold margin on the SRAM inputs in the flow
# ----------------------------------------------------------------------------

# Sourced in the tree stage after its constraints are read. Hold into an
# SRAM input lost about 15 ps from global-route parasitics to the extracted
# layout, more than the flow's hold margin, and after routing the paths
# hold no cell that can still be slowed: the register's output drives the
# macro pin through at most an inverter. So the tree stage's and the
# global-route stage's hold repair work to a larger margin on the macros'
# clock pins: the pin's hold uncertainty replaces the clock's, and is set
# to the clock's, as the constraints give it, plus FLOW_SRAM_HOLD_MARGIN. The setting is written into
# the stage's constraints (4_cts.sdc), which the global-route stage reads;
# sign-off and the hand-off views read the block's own constraints.
set sdc_file [open $::env(FLOW_SDC_FILE)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[all_clocks\]} $sdc_text -> clock_hold_uncertainty]} {
    utl::error FLW 921 "sram_hold_margin: no hold uncertainty on all clocks in $::env(FLOW_SDC_FILE)"
}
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
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
puts [format "sram_hold_margin: hold uncertainty %.1f ps on %d macro clock pins" $sram_hold_uncertainty [llength $sram_clock_pins]]
