# ----------------------------------------------------------------------------
# test_clock_balance.tcl  Test clock mux input balanced against the core tree
# ----------------------------------------------------------------------------

# Sourced from post_cts.tcl after clock_trim.tcl, whose trim_sinks it uses,
# with the functional SDC read and clocks propagated.
#
# In the test modes the APB registers take clk through the test clock mux.
# The tree builder balances the mux's clk input as a leaf, with delay
# buffers up to the arrival of the register leaves, and the pclk tree
# behind the mux then adds its own depth. On the tree of run cts-10 the APB
# registers were clocked 345 ps after the core registers in the shift mode
# (slow corner). The padding is removed here, and where that is not enough
# the mux input is fed from a higher level of the tree through repeaters.

# Late arrivals with test_mode at 1, as in both test modes
proc test_clock_offset {mux_net} {
    estimate_parasitics -placement
    set_case_analysis 1 [get_ports test_mode]
    set mux_sinks [dict create]
    foreach sink [trim_sinks $mux_net] {
        dict set mux_sinks [string map {\\ {}} $sink] 1
    }
    set core_sum 0.0
    set core_count 0
    set mux_sum 0.0
    set mux_count 0
    foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set value [get_property $pin arrival_max_rise]
        if {[string match ICG* $cell] || [string match fakeram* $cell] || ![string is double -strict $value] || abs($value) > 1e6} {
            continue
        }
        if {[dict exists $mux_sinks [string map {\\ {}} [get_full_name $pin]]]} {
            set mux_sum [expr {$mux_sum + $value}]
            incr mux_count
        } else {
            set core_sum [expr {$core_sum + $value}]
            incr core_count
        }
    }
    set_case_analysis 0 [get_ports test_mode]
    if {$mux_count == 0 || $core_count == 0} {
        utl::error FLW 920 "test_clock_balance: $mux_count registers behind the mux, $core_count core registers"
    }
    return [expr {$mux_sum / $mux_count - $core_sum / $core_count}]
}

proc test_clock_remove_buffer {inst} {
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

proc test_clock_pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# ---------------------------------------------------------------- mux
# The mux is the only load of the pclk port. Its clk input is the gate
# input that the core tree drives.
set block     [ord::get_db_block]
set tolerance 20.0
set mux       [[lindex [[[$block findBTerm pclk] getNet] getITerms] 0] getInst]
set mux_net   [[$mux findITerm Y] getNet]
set clock_input ""
foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set feed [[$input getNet] getFirstOutput]
            if {$feed ne "NULL" && [regexp {^(delaybuf|clkbuf|test_clock_repeater)_} [[$feed getInst] getName]]} {
                set clock_input $input
            }
        }
    }
}
if {$clock_input eq ""} {
    utl::error FLW 921 "test_clock_balance: no clock tree net at the inputs of [$mux getName]"
}
set offset [test_clock_offset $mux_net]
puts [format "test_clock_balance: %s/%s, registers behind %s %.1f ps after the core registers" \
    [[$clock_input getInst] getName] [[$clock_input getMTerm] getName] [$mux getName] $offset]

# ---------------------------------------------------------------- delay buffers
# Delay buffers that feed the mux input alone go, nearest the mux first,
# while the offset stays above minus half the tolerance
set removed {}
while {$offset > $tolerance / 2} {
    set net [$clock_input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2} {
        break
    }
    set inst [$driver getInst]
    set delay [expr {[test_clock_pin_arrival $driver] - [test_clock_pin_arrival [$inst findITerm A]]}]
    if {$offset - $delay < -$tolerance / 2} {
        break
    }
    lappend removed [$inst getName]
    set offset [expr {$offset - $delay}]
    test_clock_remove_buffer $inst
}
if {[llength $removed]} {
    set offset [test_clock_offset $mux_net]
}
puts [format "test_clock_balance: %d delay buffers removed (%s), offset %.1f ps" \
    [llength $removed] [expr {[llength $removed] ? [join $removed] : "none"}] $offset]

# ---------------------------------------------------------------- higher feed
# Still late: the input is fed from the output net of a tree buffer further
# up. The repeaters start beside that buffer, 60 um apart at most, so the
# trunk net gains one pin and no wire. Levels are tried upwards until the
# registers behind the mux arrive early, and the nearest to the mean is kept.
proc test_clock_repeaters {feed target_x target_y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
    lassign [[[$feed getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $target_x) + abs($driver_y - $target_y)}]
    set stages [expr {max(1, int(ceil(double($distance) / (60 * [$block getDbUnitsPerMicron]))))}]
    set repeaters {}
    set input $feed
    set number 1
    for {set stage 1} {$stage <= $stages} {incr stage} {
        while {[$block findInst test_clock_repeater_$number] ne "NULL"} {
            incr number
        }
        set repeater [odb::dbInst_create $block $master test_clock_repeater_$number]
        set net [odb::dbNet_create $block test_clock_net_$number]
        $net setSigType CLOCK
        [$repeater findITerm A] connect $input
        [$repeater findITerm Y] connect $net
        set fraction [expr {($stage - 1.0) / $stages}]
        $repeater setLocation [expr {int($driver_x + $fraction * ($target_x - $driver_x))}] \
            [expr {int($driver_y + $fraction * ($target_y - $driver_y))}]
        $repeater setPlacementStatus PLACED
        lappend repeaters $repeater
        set input $net
    }
    return $repeaters
}

proc test_clock_drop {repeaters} {
    foreach repeater [lreverse $repeaters] {
        set net [[$repeater findITerm Y] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $net
    }
}

set feeds {}
set net [$clock_input getNet]
while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUF_LIST)} {
        break
    }
    lappend feeds $net
    set net [[[$driver getInst] findITerm A] getNet]
}
set input_box [[$clock_input getInst] getBBox]
set current [$clock_input getNet]
set kept {}
if {$offset > $tolerance} {
    foreach feed [lrange $feeds 1 end] {
        set repeaters [test_clock_repeaters $feed [$input_box xMin] [$input_box yMin]]
        $clock_input disconnect
        $clock_input connect [[[lindex $repeaters end] findITerm Y] getNet]
        set trial [test_clock_offset $mux_net]
        puts [format "test_clock_balance: fed from %s through %d repeaters, offset %.1f ps" \
            [$feed getName] [llength $repeaters] $trial]
        if {abs($trial) < abs($offset)} {
            test_clock_drop $kept
            set kept $repeaters
            set current [$clock_input getNet]
            set offset $trial
        } else {
            $clock_input disconnect
            $clock_input connect $current
            test_clock_drop $repeaters
        }
        if {$trial < 0} {
            break
        }
    }
}
puts [format "test_clock_balance: %s fed from %s, offset %.1f ps (tolerance %.0f ps)" \
    [[$clock_input getInst] getName] [[[[$clock_input getNet] getFirstOutput] getInst] getName] $offset $tolerance]
