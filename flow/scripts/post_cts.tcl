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

# ---------------------------------------------------------------- clock-pin slew
# Leaf drivers whose clock pins slew over 52 ps at the slow corner are split,
# and trunk nets over 58 ps are split in place. The slow corner reads 3 to 5%
# above the typical one on these nets, and the typical limit is 60 ps.
source $::env(FLOW_ROOT)/flow/scripts/clock_split.tcl
clock_split_far_leaves 10
clock_split_nets 52 58

# ---------------------------------------------------------------- SRAM clock pins
# Each macro clock pin joins the ungated register tree near its nearest
# leaf, ahead of the registers on its data pins.

# Registers on a macro's data pins, up to three cells away
proc sram_registers {inst} {
    set registers [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set forward [$iterm isOutputSignal]
        set pending [list $net]
        for {set depth 0} {$depth < 3 && [llength $pending]} {incr depth} {
            set next {}
            foreach net $pending {
                set ends {}
                if {$forward} {
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal]} {
                            lappend ends [$load getInst]
                        }
                    }
                } elseif {[$net getFirstOutput] ne "NULL"} {
                    set ends [list [[$net getFirstOutput] getInst]]
                }
                foreach end $ends {
                    set master [$end getMaster]
                    if {[regexp {^(SDF|DFF)} [$master getName]]} {
                        dict set registers [$end getName] 1
                    } elseif {![$master isBlock]} {
                        foreach pin [$end getITerms] {
                            if {($forward ? [$pin isOutputSignal] : [$pin isInputSignal]) && [$pin getNet] ne "NULL"} {
                                lappend next [$pin getNet]
                            }
                        }
                    }
                }
            }
            set pending $next
        }
    }
    return [dict keys $registers]
}

# Mean late arrival at the clock pins of a list of registers
proc sram_register_arrival {registers} {
    set sum 0.0
    set count 0
    foreach name $registers {
        set value [get_property [get_pins $name/CLK] arrival_max_rise]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            set sum [expr {$sum + $value}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Buffers from a feed net to a macro clock pin, the first beside the feed's
# driver and the last at the pin, at most 60 um apart
proc sram_feed {feed iterm number {extra 0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
    lassign [[[$feed getFirstOutput] getInst] getLocation] driver_x driver_y
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
    set gaps [expr {max(1, int(ceil(double($distance) / (60 * [$block getDbUnitsPerMicron])))) + $extra}]
    set buffers {}
    set input $feed
    for {set stage 0} {$stage <= $gaps} {incr stage} {
        set name [expr {$stage == $gaps ? "sram_clock_buffer_$number" : "sram_clock_repeater_${number}_$stage"}]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block [string map {buffer net repeater net} $name]]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {int($driver_x + double($stage) / $gaps * ($pin_x - $driver_x))}] \
            [expr {int($driver_y + double($stage) / $gaps * ($pin_y - $driver_y))}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        set input $net
    }
    $iterm connect $input
    return $buffers
}

proc sram_unfeed {iterm buffers} {
    $iterm disconnect
    foreach buffer [lreverse $buffers] {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

set block [ord::get_db_block]
set trees [dict create]
set macro_count 0
set macros {}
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
    # off the macro. Its read paths start with a 240 ps clock-to-output at
    # the slow corner, and its inputs need 50 ps of hold at every corner,
    # which cost chains of hold buffers in the narrow bank channels when the
    # SRAM was clocked with its registers (run grt-1), so it is clocked
    # ahead of them. The buffer is fed from the lowest trunk level, two
    # levels above the chosen leaf or higher, that still clocks the macro
    # before the mean of its own registers. Repeaters lead from beside that
    # level's buffer to the pin, so the trunk net gains one pin and no wire:
    # with the buffer fed straight from its trunk net, the reorder buffer's
    # stubs widened level-3 nets from 24 x 29 to 82 x 50 um and from
    # 32 x 16 to 92 x 58 um, on the path of the latest registers (run cts-10).
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver ne "NULL" && [[[$parent_driver getInst] getMaster] getName] in $::env(CTS_BUF_LIST)} {
        set parent [[[$parent_driver getInst] findITerm A] getNet]
    }
    incr macro_count
    set feeds {}
    set net $parent
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUF_LIST)} {
            break
        }
        lappend feeds $net
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set target [sram_register_arrival [sram_registers [$block findInst $inst_name]]]
    if {$target eq ""} {
        utl::error FLW 911 "post_cts: no registered data pin found on $inst_name"
    }

    # About 30 ps a buffer at the slow corner
    set level 0
    foreach feed $feeds {
        set driver [[$feed getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set gaps [expr {max(1, int(ceil(double(abs($x - $pin_x) + abs($y - $pin_y)) / (60 * [$block getDbUnitsPerMicron]))))}]
        set estimate [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] + 30.0 * ($gaps + 1)}]
        if {$estimate <= $target - 5.0 || $level == [llength $feeds] - 1} {
            break
        }
        incr level
    }
    set buffers [sram_feed [lindex $feeds $level] $iterm $macro_count]
    lappend macros [list $iterm $macro_count $feeds $level $target $buffers 0]
}

# Each macro is checked against its registers and fed one level higher
# while it arrives after their mean
proc sram_macro_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

for {set round 1} {$round <= 3 && [llength $macros]} {incr round} {
    estimate_parasitics -placement
    set checked {}
    set moved 0
    foreach macro $macros {
        lassign $macro iterm number feeds level target buffers
        if {[sram_macro_arrival $iterm] > $target && $level < [llength $feeds] - 1} {
            sram_unfeed $iterm $buffers
            incr level
            set buffers [sram_feed [lindex $feeds $level] $iterm $number]
            incr moved
        }
        lappend checked [list $iterm $number $feeds $level $target $buffers 0]
    }
    set macros $checked
    if {$moved == 0} {
        break
    }
}
# A macro more than 30 ps ahead of its registers' mean takes one repeater
# more, unless that leaves it less than 10 ps ahead. The lowest level that
# clocks a macro ahead can leave it 50 ps early, which sets the early end
# of the skew, and a macro at its registers' mean cost 3,200 hold buffers
# (trial cts-19).
set frozen [dict create]
for {set round 1} {$round <= 2 && [llength $macros]} {incr round} {
    estimate_parasitics -placement
    set checked {}
    set added {}
    foreach macro $macros {
        lassign $macro iterm number feeds level target buffers extra
        if {![dict exists $frozen $number] && $target - [sram_macro_arrival $iterm] > 30.0} {
            sram_unfeed $iterm $buffers
            incr extra
            set buffers [sram_feed [lindex $feeds $level] $iterm $number $extra]
            lappend added $number
        }
        lappend checked [list $iterm $number $feeds $level $target $buffers $extra]
    }
    set macros $checked
    if {![llength $added]} {
        break
    }
    estimate_parasitics -placement
    set checked {}
    foreach macro $macros {
        lassign $macro iterm number feeds level target buffers extra
        if {$number in $added && $target - [sram_macro_arrival $iterm] < 10.0} {
            sram_unfeed $iterm $buffers
            incr extra -1
            set buffers [sram_feed [lindex $feeds $level] $iterm $number $extra]
            dict set frozen $number 1
        }
        lappend checked [list $iterm $number $feeds $level $target $buffers $extra]
    }
    set macros $checked
}

if {[llength $macros]} {
    estimate_parasitics -placement
}
foreach macro $macros {
    lassign $macro iterm number feeds level target buffers
    puts [format "post_cts: %s/%s on %s from %s through %d buffers, %.1f ps against its registers' %.1f ps" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[lindex $buffers end] getName] \
        [[lindex $feeds $level] getName] [llength $buffers] [sram_macro_arrival $iterm] $target]
}

# ---------------------------------------------------------------- test clock mux
source $::env(FLOW_ROOT)/flow/scripts/test_clock_balance.tcl

# The SRAM feeds and the test clock added pins to trunk nets
clock_split_nets 52 58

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
source $::env(FLOW_ROOT)/flow/scripts/sram_hold_margin.tcl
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
