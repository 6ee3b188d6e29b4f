# ----------------------------------------------------------------------------
# post_cts.tcl  SRAM clocks, constraints against the tree, repair, trunk rule
# ----------------------------------------------------------------------------

# Nets below a root through the tree's buffers and clock gates. Each is
# marked trunk (tree buffers only) or leaf (registers, gates or macros on
# it), and gated when a clock gate lies between it and the root.
proc clock_tree_nets {root} {
    set nets [dict create]
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net gated
        set pending [lrange $pending 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        set kind trunk
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            set is_buffer [expr {$name in $::env(CTS_BUF_LIST)}]
            set is_gate [expr {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"}]
            if {!$is_buffer} {
                set kind leaf
            }
            if {!$is_buffer && !$is_gate} {
                incr registers
            }
            if {$is_buffer || $is_gate} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$gated || $is_gate}]]
                    }
                }
            }
        }
        dict set nets [$net getName] [list $kind $gated $registers]
    }
    return $nets
}

# ---------------------------------------------------------------- delay buffers
source $::env(FLOW_ROOT)/flow/scripts/clock_trim.tcl

# ---------------------------------------------------------------- SRAM clock pins
# Each macro clock pin joins the ungated register tree beside its nearest
# leaf, so the SRAMs are clocked with their registers.
set block [ord::get_db_block]
set trees [dict create]
set macro_count 0
foreach entry $::flow_macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    if {![dict exists $trees $root_name]} {
        dict set trees $root_name [clock_tree_nets [$block findNet $root_name]]
    }
    set best ""
    set best_distance ""
    dict for {name properties} [dict get $trees $root_name] {
        lassign $properties kind gated registers
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$kind ne "leaf" || $gated || $registers == 0 || $driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        if {[[$driver_inst getMaster] getName] ni $::env(CTS_BUF_LIST)} {
            continue
        }
        lassign [$driver_inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 910 "post_cts: no register leaf net of $root_name for $inst_name/$pin_name"
    }

    # A macro clock pin loads a leaf like 55 register clock pins, so it gets
    # a buffer of its own beside the pin, and the legalizer moves the buffer
    # off the macro. The buffer is fed from two levels above the chosen leaf
    # where the tree has them, so the SRAM is clocked one tree level before
    # its registers: its read paths start with a 240 ps clock-to-output at
    # the slow corner, and its inputs need 50 ps of hold at every corner,
    # which cost chains of hold buffers in the narrow bank channels when the
    # SRAM was clocked with its registers (run grt-1).
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver ne "NULL" && [[[$parent_driver getInst] getMaster] getName] in $::env(CTS_BUF_LIST)} {
        set parent [[[$parent_driver getInst] findITerm A] getNet]
    }
    incr macro_count
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_buffer_$macro_count]
    set net [odb::dbNet_create $block sram_clock_$macro_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "post_cts: %s/%s on %s from %s, whose leaf driver is %.1f um away" \
        $inst_name $pin_name [$buffer getName] [$parent getName] [expr {$best_distance / 1000.0}]]
}

detailed_placement

# ---------------------------------------------------------------- scan chains
# Chains regrouped by clock leaf, so that few scan links cross between leaves
source $::env(FLOW_ROOT)/flow/scripts/scan/restitch.tcl
detailed_placement

# ---------------------------------------------------------------- constraints
# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again once the tree exists
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)
log_cmd estimate_parasitics -placement

# ---------------------------------------------------------------- repair
# Scan links between neighbouring flops need hold buffers wherever the
# tree's skew exceeds their short data path, more than the resizer's
# default cap of a fifth of the instances allows (RSZ-0060)
set ::env(SETUP_SLACK_MARGIN) $::env(FLOW_SETUP_MARGIN_CTS)
repair_timing_helper -max_buffer_percent 40
source $::env(FLOW_ROOT)/flow/scripts/test_mode_hold.tcl
detailed_placement
global_connect
check_placement -verbose

# ---------------------------------------------------------------- trunk rule
# The tree is built without the builder's own rule, since repair_timing
# stopped with ODB-0445 on it. Trunk nets take double spacing. With double
# width as well, Rect Only markers (shapes that must be rectangles, which
# wide wires form where they meet vias) stayed near 4,400 of the 6,354
# violations after five iterations of the detailed router, 3,668 of them on
# M4 and M5, where the clock nets run, while every other kind fell (run
# route-2, stopped).
create_ndr -name clock_trunk -spacing {*2}
set trunk_nets 0
foreach clock_port {clk pclk} {
    dict for {name properties} [clock_tree_nets [[$block findBTerm $clock_port] getNet]] {
        if {[lindex $properties 0] eq "trunk"} {
            assign_ndr -ndr clock_trunk -net $name
            incr trunk_nets
        }
    }
}
puts "post_cts: clock_trunk rule on $trunk_nets trunk nets"

log_cmd estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
