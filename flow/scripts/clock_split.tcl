# ----------------------------------------------------------------------------
# clock_split.tcl  Split clock drivers whose pins slew too far
# ----------------------------------------------------------------------------

# Sourced from post_cts.tcl with clocks propagated. A clock driver whose
# load pins slew over the limit at the slow corner first gets the largest
# buffer of the clock list. A leaf net, or the first net below a clock gate,
# is then split in two at the median of its loads' longer extent, each half
# with a buffer of its own on the same input. The tree keeps its depth, so
# a split half arrives earlier, not later. Each driver is split once.
#
# Trunk nets keep their buffers where the builder put them: on trial
# cts-20 a split of the register tree's first level moved its buffers 40 um
# off the trunk, and the insertion delay rose from 339.5 to 352.4 ps at SS.
# A trunk net over the trunk limit is split in place instead, both buffers
# beside the old one, which halves the load on each without new wire on the
# net above. The nets next to the root buffer are left as built. Trunks get
# no repeaters: on trial cts-21 a repeater on the register tree's level-4
# net read 31 ps of cell delay on the global-route estimate and made that
# branch the latest, 411.0 ps against 385.8.
#
# Below a clock gate both buffers stand halfway between the old buffer and
# their loads, since the gate drives both: at the loads' centroids a gate's
# output slewed 69 ps at SS.
set ::clock_split_done [dict create]

proc clock_split_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc clock_split_centroid {loads} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

proc clock_split_midpoint {from to} {
    return [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
}

proc clock_split_place {inst location} {
    set master [$inst getMaster]
    lassign $location x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Load pins of clk's tree over the limit, by net
proc clock_split_over {limit} {
    set nets [dict create]
    set ::clock_split_pins [dict create]

    # The slew property does not bring timing up to date, and without this
    # it read the values from before the last edits
    sta::find_delays
    foreach pin [get_fanout -from [get_ports clk] -flat] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $limit} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        dict lappend ::clock_split_pins $db_net [list [sta::sta_to_db_pin $pin] $slew]
        if {![dict exists $nets $db_net] || [dict get $nets $db_net] < $slew} {
            dict set nets $db_net $slew
        }
    }
    return $nets
}

# Cells between a net and the clk pin, up to four
proc clock_split_depth {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $depth
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 4
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return 4
        }
        set net $input
    }
    return 4
}

proc clock_split_nets {limit trunk_limit} {
    set block [ord::get_db_block]
    set largest [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
    set resized 0
    set split 0
    set left {}
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        set nets [clock_split_over $limit]
        set left {}
        set changed 0
        dict for {net slew} $nets {
            set driver [$net getFirstOutput]
            set driver_inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
            if {$driver_inst eq "" || [[$driver_inst getMaster] getName] ni $::env(CTS_BUF_LIST)} {
                lappend left [format "%s %.1f ps" [$net getName] $slew]
                continue
            }

            # Upsize first
            if {[$driver_inst getMaster] ne $largest} {
                $driver_inst swapMaster $largest
                incr resized
                incr changed
                continue
            }

            set input_net [[$driver_inst findITerm A] getNet]
            set depth [clock_split_depth $net]
            if {$depth < 2} {
                lappend left [format "%s %.1f ps" [$net getName] $slew]
                continue
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [list $iterm {*}[clock_split_location $iterm]]
                }
            }
            set trunk 1
            foreach load $loads {
                if {[[[[lindex $load 0] getInst] getMaster] getName] ni $::env(CTS_BUF_LIST)} {
                    set trunk 0
                }
            }
            set input_driver [$input_net getFirstOutput]
            set gated_root [expr {$input_driver ne "NULL" && [[[$input_driver getInst] getMaster] getName] ni $::env(CTS_BUF_LIST)}]
            set in_place [expr {$depth >= 3 && $slew > $trunk_limit && $trunk && !$gated_root && ![dict exists $::clock_split_done [$driver_inst getName]] && [llength $loads] >= 2}]
            if {!$in_place && ($depth < 4 || ($trunk && !$gated_root) || [dict exists $::clock_split_done [$driver_inst getName]])} {
                lappend left [format "%s %.1f ps" [$net getName] $slew]
                continue
            }
            if {[llength $loads] < 2} {
                lappend left [format "%s %.1f ps" [$net getName] $slew]
                continue
            }

            # Halves at the median of the longer extent
            set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
            set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
            set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
            set loads [lsort -integer -index $axis $loads]
            set half [expr {[llength $loads] / 2}]
            set first [lrange $loads 0 [expr {$half - 1}]]
            set second [lrange $loads $half end]

            set number 0
            while {[$block findInst [$driver_inst getName]_split$number] ne "NULL"} {
                incr number
            }
            set clone [odb::dbInst_create $block $largest [$driver_inst getName]_split$number]
            set clone_net [odb::dbNet_create $block [$net getName]_split$number]
            $clone_net setSigType CLOCK
            [$clone findITerm A] connect $input_net
            [$clone findITerm Y] connect $clone_net
            foreach load $second {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $clone_net
            }
            dict set ::clock_split_done [$driver_inst getName] 1
            dict set ::clock_split_done [$clone getName] 1
            set first_location [clock_split_centroid $first]
            set second_location [clock_split_centroid $second]
            if {$gated_root} {
                set origin [clock_split_location [$driver_inst findITerm A]]
                set first_location [clock_split_midpoint $origin $first_location]
                set second_location [clock_split_midpoint $origin $second_location]
            }
            if {$in_place} {
                set origin [clock_split_location [$driver_inst findITerm A]]
                set first_location $origin
                set second_location $origin
            }
            clock_split_place $driver_inst $first_location
            clock_split_place $clone $second_location
            puts [format "clock_split: %s %.1f ps, %d loads split %d / %d" \
                [$net getName] $slew [llength $loads] [llength $first] [llength $second]]
            incr split
            incr changed
        }
        if {$changed == 0} {
            break
        }
    }
    estimate_parasitics -placement
    puts "clock_split: $resized clock buffers upsized, $split nets split, limits $limit and $trunk_limit ps"
    foreach entry $left {
        puts "clock_split: left over the limit, $entry"
    }
}

# ---------------------------------------------------------------- far leaf drivers
# The builder clusters sinks only on nets of more than 200, so a gated
# branch gets a bare H-tree whose leaf buffers sit at region centres, many
# of them on or beside the ring macros. On route-7 the leaf drivers of 293
# gated nets stood 10 to 57 um from the centroid of their registers, and
# the whole load hung on that one long wire (87 ps of slew at TT at
# u_staging_ring.select_data1_q[139], run clock-2). Such a driver moves
# toward its registers until it stands the limit from their centroid, as
# the clustered leaves do. Moving it all the way lengthened the nets above
# it and raised the skew (run clock-3).
proc clock_split_far_leaves {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set offset 0.0
    dict for {name properties} [clock_tree_nets [[$block findBTerm clk] getNet]] {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {[lindex $properties 0] ne "leaf" || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUF_LIST)} {
            continue
        }
        set loads {}
        set flops 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list $iterm {*}[clock_split_location $iterm]]
                if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                    set flops 0
                }
            }
        }
        if {!$flops || ![llength $loads]} {
            continue
        }
        lassign [clock_split_centroid $loads] centre_x centre_y
        lassign [clock_split_location $driver] x y
        set distance [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
        if {$distance <= $limit} {
            continue
        }
        set fraction [expr {$limit / $distance}]
        set target [list [expr {round($centre_x + ($x - $centre_x) * $fraction)}] \
            [expr {round($centre_y + ($y - $centre_y) * $fraction)}]]
        clock_split_place [$driver getInst] $target
        incr moved
        set offset [expr {$offset + $distance}]
    }
    estimate_parasitics -placement
    puts [format "clock_split: %d leaf drivers moved to %.0f um from their registers' centroid, from %.1f um on average" \
        $moved $limit [expr {$moved ? $offset / $moved : 0.0}]]
}
