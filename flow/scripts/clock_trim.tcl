# ----------------------------------------------------------------------------
# clock_trim.tcl  Remove the tree builder's surplus delay buffers
# ----------------------------------------------------------------------------

# Sourced from post_cts.tcl right after the tree is built, with the SDC read
# and clocks propagated.
#
# The builder balances the clock-gate tree with delay buffers (delaybuf_*)
# and overshoots: on the tree of run cts-4 the latest sink that no delay
# buffer feeds arrives at 339.6 ps (late, slow corner), but padded branches
# reach 400.4 ps, which sets both the insertion delay and the skew. A delay
# buffer goes when every register behind it arrives later than that natural
# latest sink, and removing it leaves each of them no earlier than the
# early end of the tree (the 1st percentile of arrivals). Rounds repeat
# until no buffer qualifies.

proc trim_sinks {net} {
    # register and macro clock pins below a net, through buffers and gates
    set sinks {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ASYNC)} $master]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc trim_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    return [get_property $pin arrival_max_rise]
}

proc trim_delay_buffers {} {
    set block [ord::get_db_block]
    set removed_total 0
    for {set round 1} {$round <= 12} {incr round} {
        estimate_parasitics -placement

        # arrivals of every clk sink, and the natural latest one
        set arrivals [dict create]
        set buffers {}
        foreach inst [$block getInsts] {
            if {[string match delaybuf_* [$inst getName]]} {
                lappend buffers $inst
            }
        }
        set all {}
        foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
            set value [get_property $pin arrival_max_rise]
            if {$value ne ""} {
                dict set arrivals [get_full_name $pin] $value
                lappend all $value
            }
        }
        set all [lsort -real $all]
        set floor [lindex $all [expr {int(0.01 * [llength $all])}]]
        set padded [dict create]
        foreach inst $buffers {
            foreach sink [trim_sinks [[$inst findITerm Y] getNet]] {
                dict set padded [string map {\\ {}} $sink] 1
            }
        }
        set natural 0.0
        dict for {pin value} $arrivals {
            if {![dict exists $padded $pin] && $value > $natural} {
                set natural $value
            }
        }
        if {$round == 1} {
            puts [format "clock_trim: natural latest sink %.1f ps, latest %.1f ps, floor %.1f ps, %d delay buffers" \
                $natural [lindex $all end] $floor [llength $buffers]]
        }

        # candidates, widest cone first; one buffer per cone a round
        set candidates {}
        foreach inst $buffers {
            set sinks [trim_sinks [[$inst findITerm Y] getNet]]
            if {![llength $sinks]} {
                continue
            }
            set low ""
            set high ""
            foreach sink $sinks {
                set value [trim_arrival $sink]
                if {$value eq ""} {
                    continue
                }
                if {$low eq "" || $value < $low} { set low $value }
                if {$high eq "" || $value > $high} { set high $value }
            }
            if {$low eq ""} {
                continue
            }
            set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
            if {$high > $natural && $low - $delay >= $floor} {
                lappend candidates [list $inst [llength $sinks] $sinks]
            }
        }
        set taken [dict create]
        set removed 0
        foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
            lassign $candidate inst count sinks
            set overlap 0
            foreach sink $sinks {
                if {[dict exists $taken $sink]} {
                    set overlap 1
                    break
                }
            }
            if {$overlap} {
                continue
            }
            foreach sink $sinks {
                dict set taken $sink 1
            }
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
            incr removed
        }
        incr removed_total $removed
        puts "clock_trim: round $round removed $removed delay buffers"
        if {$removed == 0} {
            break
        }
    }
    estimate_parasitics -placement
    set latest 0.0
    foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
        set value [get_property $pin arrival_max_rise]
        if {$value ne "" && $value > $latest} {
            set latest $value
        }
    }
    puts [format "clock_trim: %d delay buffers removed, latest sink now %.1f ps" $removed_total $latest]
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
trim_delay_buffers
