# ----------------------------------------------------------------------------
# clock_gap_split.tcl  Tree-stage split of leaf nets that straddle a gap
# (trial clock-5; not part of the flow)
# ----------------------------------------------------------------------------

# The trial of run clock-5 (runs/clock-5.rst). The flow does not source this
# file. To try it, source it in flow/scripts/post_cts.tcl after
# clock_split.tcl and call 'clock_split_gaps 25 10' ahead of
# 'clock_split_far_leaves 10'. It uses clock_tree_nets (post_cts.tcl) and
# clock_split_location, clock_split_centroid and clock_split_place
# (clock_split.tcl).
#
# A leaf net whose sinks fall into two groups with an empty band of more
# than `gap` um between them (in x or in y) straddles a macro or a channel:
# its routed wire detours round the obstruction, which the placement
# estimate does not see. On the routed layout of run closure-2 such nets
# carried the worst clock pins: a register leaf spanning 142 to 224 um
# across the staging ring's SRAMs (131.8 ps of slew at TT), and a root
# leaf that fed a bank's write-gate clone 30 um beyond its other gates, the
# late end of the tree. The group on the driver's side keeps the driver; a
# copy of it, on the same input net and so at the same tree level, drives
# the other group. Each driver then stands `reach` um from its group's
# centroid on the line toward where it was, as the far-leaf move places
# leaf drivers (moving all the way lengthened the nets above, run clock-3).
proc clock_split_gap {values} {
    set sorted [lsort -integer $values]
    set best 0
    set cut 0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i] - [lindex $sorted [expr {$i - 1}]]}]
        if {$gap > $best} {
            set best $gap
            set cut [expr {([lindex $sorted $i] + [lindex $sorted [expr {$i - 1}]]) / 2}]
        }
    }
    return [list $best $cut]
}

proc clock_split_toward {origin loads reach dbu} {
    lassign [clock_split_centroid $loads] cx cy
    lassign $origin x y
    set distance [expr {double(abs($x - $cx) + abs($y - $cy)) / $dbu}]
    if {$distance <= $reach} {
        return $origin
    }
    set fraction [expr {$reach / $distance}]
    return [list [expr {round($cx + ($x - $cx) * $fraction)}] [expr {round($cy + ($y - $cy) * $fraction)}]]
}

proc clock_split_gaps {gap reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$gap * $dbu}]
    set lines {}
    dict for {name properties} [clock_tree_nets [[$block findBTerm clk] getNet]] {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {[lindex $properties 0] ne "leaf" || $driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if {[$master getName] ni $::env(CTS_BUF_LIST)} {
            continue
        }
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
            lappend loads [list $iterm {*}[clock_split_location $iterm]]
        }
        if {!$leaf || [llength $loads] < 2} {
            continue
        }
        lassign [clock_split_gap [lmap load $loads {lindex $load 1}]] gap_x cut_x
        lassign [clock_split_gap [lmap load $loads {lindex $load 2}]] gap_y cut_y
        if {max($gap_x, $gap_y) <= $limit} {
            continue
        }
        set axis [expr {$gap_x >= $gap_y ? 1 : 2}]
        set cut [expr {$axis == 1 ? $cut_x : $cut_y}]
        set low {}
        set high {}
        foreach load $loads {
            if {[lindex $load $axis] < $cut} {
                lappend low $load
            } else {
                lappend high $load
            }
        }
        set origin [clock_split_location $driver]
        if {[lindex $origin [expr {$axis - 1}]] < $cut} {
            set near $low
            set far $high
        } else {
            set near $high
            set far $low
        }
        set input_net [[$driver_inst findITerm A] getNet]
        set number 0
        while {[$block findInst [$driver_inst getName]_gap$number] ne "NULL"} {
            incr number
        }
        set copy [odb::dbInst_create $block $master [$driver_inst getName]_gap$number]
        set copy_net [odb::dbNet_create $block [$net getName]_gap$number]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $copy_net
        foreach load $far {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        clock_split_place $driver_inst [clock_split_toward $origin $near $reach $dbu]
        clock_split_place $copy [clock_split_toward $origin $far $reach $dbu]
        lappend lines [format "%s: %d and %d sinks, gap %.1f um" [$net getName] \
            [llength $near] [llength $far] [expr {max($gap_x, $gap_y) / double($dbu)}]]
    }
    estimate_parasitics -placement
    puts "clock_split: [llength $lines] leaf nets split at a gap over $gap um"
    foreach line $lines {
        puts "clock_split:   $line"
    }
}
