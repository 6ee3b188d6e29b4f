# ----------------------------------------------------------------------------
# restitch.tcl  Scan chains regrouped by clock leaf once the tree is built
# ----------------------------------------------------------------------------

# Sourced from post_cts.tcl on the open database, before timing repair.
#
# stitch.tcl orders each chain by placement before the tree exists, so
# neighbouring flops often hang on different leaves of the tree. A scan link
# between two leaves sees the skew between them and the derates on the
# whole uncommon part of their clock paths, and at the fast corner the
# flop's 35 ps clock-to-QN does not cover that: the first trees needed about
# 16,000 hold buffers, most of them on scan links. Within one leaf the
# clock paths share everything up to the leaf buffer.
#
# Each chain keeps its flops, its first flop (on scan_in) and its last flop
# (on scan_out, never a synchronizer stage). The flops between are ordered
# leaf by leaf (see below), and the flops behind the test clock mux still
# lead, so a chain crosses between the two branches at most once. The new
# order goes to scan_chains_cts.txt beside the old one.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set chain_file $::env(SCAN_CHAIN_FILE)
} else {
    set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}
set restitched_file [file rootname $chain_file]_cts.txt

# ============================================================================
# Placement order
# ============================================================================

set chains [dict create]
set stream [open $chain_file r]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    # Fields split on blanks, not as a Tcl list, which would drop the
    # backslashes that the database keeps in escaped names
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4 || ![string is integer [lindex $fields 0]] || ![string is integer [lindex $fields 1]]} {
        utl::error FLW 940 "restitch: '$line' in $chain_file is not 'chain position instance polarity'"
    }
    lassign $fields chain position name
    set expected 0
    if {[dict exists $chains $chain]} {
        set expected [llength [dict get $chains $chain]]
    }
    if {$position != $expected} {
        utl::error FLW 941 "restitch: $chain_file gives position $position of chain $chain out of order"
    }
    dict lappend chains $chain $name
}
close $stream
if {[dict size $chains] == 0} {
    utl::error FLW 942 "restitch: no chains in $chain_file"
}

# ============================================================================
# New order
# ============================================================================

# Flop centres in database units, read once
set centre [dict create]
dict for {chain order} $chains {
    foreach name $order {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 943 "restitch: chained flop $name is not in the database"
        }
        set box [$inst getBBox]
        dict set centre $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

proc restitch_distance {a b} {
    lassign [dict get $::restitch_centre $a] xa ya
    lassign [dict get $::restitch_centre $b] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}
set ::restitch_centre $centre

# The root that a clock net hangs from: a port, or the cell (the test clock
# mux) that is neither a buffer, an inverter nor a clock gate
proc restitch_root {net} {
    while {[$net getBTerms] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "undriven:[$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc restitch_leaf {block name} {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 944 "restitch: clock pin of $name is unconnected"
    }
    return [$net getName]
}

# Links whose two flops hang on different clock nets, and wire between flops
proc restitch_measure {block order} {
    set across 0
    set length 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        set a [lindex $order [expr {$i - 1}]]
        set b [lindex $order $i]
        if {[restitch_leaf $block $a] ne [restitch_leaf $block $b]} {
            incr across
        }
        incr length [restitch_distance $a $b]
    }
    return [list $across $length]
}

# The flops of one leaf follow each other, each next one the nearest left in
# the leaf; from the last of a leaf the chain goes on to the nearest flop
# left on the same root, whose leaf comes next. Roots keep the order in which
# the placement order first meets them, so the flops behind the test clock
# mux still lead.
set root_of [dict create]
set new_chains [dict create]
set before_across 0
set after_across 0
set before_length 0
set after_length 0
dict for {chain order} $chains {
    set count [llength $order]
    if {$count < 3} {
        dict set new_chains $chain $order
        continue
    }
    set leaf_members [dict create]
    set root_flops   [dict create]
    set roots {}
    for {set i 1} {$i < $count - 1} {incr i} {
        set name [lindex $order $i]
        set leaf [restitch_leaf $block $name]
        if {![dict exists $root_of $leaf]} {
            dict set root_of $leaf [restitch_root [$block findNet $leaf]]
        }
        set root [dict get $root_of $leaf]
        if {$root ni $roots} {
            lappend roots $root
        }
        dict lappend leaf_members $leaf $name
        dict lappend root_flops $root $name
    }

    set new_order [list [lindex $order 0]]
    set placed [dict create]
    foreach root $roots {
        set pool [dict get $root_flops $root]
        while {1} {
            # nearest flop left on this root
            set best ""
            set best_distance ""
            foreach name $pool {
                if {[dict exists $placed $name]} {
                    continue
                }
                set distance [restitch_distance [lindex $new_order end] $name]
                if {$best eq "" || $distance < $best_distance} {
                    set best $name
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                break
            }
            # its leaf, nearest first
            set left {}
            foreach name [dict get $leaf_members [restitch_leaf $block $best]] {
                if {![dict exists $placed $name]} {
                    lappend left $name
                }
            }
            set current $best
            while {1} {
                lappend new_order $current
                dict set placed $current 1
                set left [lsearch -all -inline -not -exact $left $current]
                if {![llength $left]} {
                    break
                }
                set current ""
                set current_distance ""
                foreach name $left {
                    set distance [restitch_distance [lindex $new_order end] $name]
                    if {$current eq "" || $distance < $current_distance} {
                        set current $name
                        set current_distance $distance
                    }
                }
            }
        }
    }
    lappend new_order [lindex $order end]
    if {[lsort $new_order] ne [lsort $order]} {
        utl::error FLW 945 "restitch: chain $chain lost or gained flops"
    }
    dict set new_chains $chain $new_order

    lassign [restitch_measure $block $order] across length
    incr before_across $across
    incr before_length $length
    lassign [restitch_measure $block $new_order] across length
    incr after_across $across
    incr after_length $length
}

# ============================================================================
# Connections
# ============================================================================

# Each scan input moves to the QN net of its new predecessor. A net that is
# left without loads lost its only scan link: a buffer that drove it goes too.
set moved 0
set stale_nets {}
dict for {chain order} $new_chains {
    for {set i 1} {$i < [llength $order]} {incr i} {
        set previous [$block findInst [lindex $order [expr {$i - 1}]]]
        set inst     [$block findInst [lindex $order $i]]
        set source   [[$previous findITerm QN] getNet]
        if {$source eq "NULL"} {
            utl::error FLW 946 "restitch: QN of [$previous getName] is unconnected"
        }
        set scan_input [$inst findITerm SI]
        set old_net [$scan_input getNet]
        if {$old_net ne "NULL" && [$old_net getId] == [$source getId]} {
            continue
        }
        $scan_input disconnect
        $scan_input connect $source
        incr moved
        if {$old_net ne "NULL"} {
            lappend stale_nets $old_net
        }
    }
}

set removed_buffers 0
foreach net $stale_nets {
    while {$net ne "NULL" && [$net getBTerms] eq ""} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set next_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed_buffers
        set net $next_net
    }
}

# ============================================================================
# Chain file and summary
# ============================================================================

# Polarity as in stitch.tcl: each flop inverts (QN only)
set stream [open $restitched_file w]
puts $stream "# chain position instance polarity"
puts $stream "# written by flow/scripts/scan/restitch.tcl: placement order regrouped by clock leaf"
dict for {chain order} $new_chains {
    set position 0
    foreach name $order {
        set polarity [expr {($position + 1) % 2 ? "inverted" : "true"}]
        puts $stream [format "%-2d %5d %s %s" $chain $position $name $polarity]
        incr position
    }
}
close $stream

puts "restitch: $moved scan inputs moved, $removed_buffers link buffers removed"
puts "restitch: links between clock nets $before_across before, $after_across after"
puts [format "restitch: link wire %.0f um before, %.0f um after" \
    [expr {$before_length / double($dbu)}] [expr {$after_length / double($dbu)}]]
puts "restitch: chain order in $restitched_file"
