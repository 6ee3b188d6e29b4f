# ----------------------------------------------------------------------------
# stitch.tcl  Scan chain stitching by placement
# ----------------------------------------------------------------------------

# Sourced as a placement hook on the open database. The chain order goes to
# SCAN_CHAIN_FILE, by default scan_chains.txt in the flow's results folder.
set block          [ord::get_db_block]
set dbu            [$block getDbUnitsPerMicron]
set chain_count    16
set sync_pattern   {*_sync.stage*}
set subband_height 3.0

if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set chain_file $::env(SCAN_CHAIN_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
    set chain_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
    utl::error FLW 930 "stitch: set SCAN_CHAIN_FILE or RESULTS_DIR"
}

# ============================================================================
# Scan flops
# ============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] && ![string match *reset_sync.stage* $name]} {
            utl::error FLW 938 "stitch: $name ($master) would be left out of every chain"
        }
        continue
    }
    if {[[$inst findITerm SE] getNet] != $scan_enable} {
        utl::error FLW 931 "stitch: SE of $name is not on scan_en"
    }
    if {[lsearch -exact {NONE UNPLACED} [$inst getPlacementStatus]] >= 0} {
        utl::error FLW 932 "stitch: $name is not placed, so the chains cannot follow placement"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend flops [list $name $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 933 "stitch: $flop_count scan flops for $chain_count chains"
}

# ============================================================================
# Clock roots
# ============================================================================

# In shift mode the test clock mux passes clk, so every flop has the one root
# and no lockup latch is inserted. A flop on an inverted clock or a clock
# from logic other than the mux would break that, and stops the script.
array set clock_kind {}
array set kind_count {free 0 gated 0 muxed 0}
foreach flop $flops {
    set inst  [$block findInst [lindex $flop 0]]
    set net   [[$inst findITerm CLK] getNet]
    set gated 0
    set inversions 0
    set kind ""
    while {$kind eq ""} {
        if {[$net getBTerms] ne ""} {
            if {[[lindex [$net getBTerms] 0] getName] ne "clk"} {
                utl::error FLW 934 "stitch: [lindex $flop 0] is clocked from port [[lindex [$net getBTerms] 0] getName]"
            }
            set kind [expr {$gated ? "gated" : "free"}]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::error FLW 935 "stitch: clock net [$net getName] has no driver"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            if {[string match *INV* $master]} {
                incr inversions
            }
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            set mux_inputs {}
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input_net [$iterm getNet]
                    while {[$input_net getBTerms] eq "" && [llength [$input_net getITerms]] > 0} {
                        set upstream ""
                        foreach candidate [$input_net getITerms] {
                            if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
                                set upstream [[[$candidate getInst] findITerm A] getNet]
                            }
                        }
                        if {$upstream eq ""} {
                            break
                        }
                        set input_net $upstream
                    }
                    foreach bterm [$input_net getBTerms] {
                        lappend mux_inputs [$bterm getName]
                    }
                }
            }
            if {"pclk" ni $mux_inputs} {
                utl::error FLW 939 "stitch: [lindex $flop 0] is clocked from logic other than the test clock mux"
            }
            set kind muxed
        }
    }
    if {$inversions % 2} {
        utl::error FLW 936 "stitch: [lindex $flop 0] is clocked on the falling edge"
    }
    set clock_kind([lindex $flop 0]) $kind
    incr kind_count($kind)
}

# ============================================================================
# Chains by band
# ============================================================================

# Chain lengths differ by at most one flop
set base_length [expr {$flop_count / $chain_count}]
set long_chains [expr {$flop_count % $chain_count}]

# Bands are stacked from south to north in the order of the chains' ports
# when the pins are placed, so each chain starts and ends near its own pins.
set chain_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port_y 0.0
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            utl::error FLW 937 "stitch: no port $port"
        }
        if {[lsearch -exact {PLACED FIRM LOCKED COVER} [$bterm getFirstPinPlacementStatus]] >= 0} {
            set port_y [expr {$port_y + [[$bterm getBBox] yMin] / 2.0 / $dbu}]
        } else {
            set port_y $chain
        }
    }
    lappend chain_order [list $chain $port_y]
}
set chain_order [lsort -real -index 1 $chain_order]

# Each band is walked in an even number of rows, east and back west, so the
# chain starts and ends at the west edge where the scan pins are.
set remaining [lsort -real -index 2 $flops]
array set chain_flops {}
foreach entry $chain_order {
    set chain  [lindex $entry 0]
    set length [expr {$base_length + ($chain < $long_chains ? 1 : 0)}]
    set band   [lrange $remaining 0 [expr {$length - 1}]]
    set remaining [lrange $remaining $length end]

    set height [expr {[lindex $band end 2] - [lindex $band 0 2]}]
    set rows   [expr {2 * max(1, round($height / $subband_height / 2.0))}]
    set order  {}
    for {set row 0} {$row < $rows} {incr row} {
        set first [expr {$row * $length / $rows}]
        set last  [expr {($row + 1) * $length / $rows - 1}]
        set slice [lsort -real -index 1 [lrange $band $first $last]]
        if {$row % 2} {
            set slice [lreverse $slice]
        }
        lappend order {*}[lmap flop $slice {lindex $flop 0}]
    }

    # The flops behind the test clock mux lead the chain, so that each chain
    # crosses between the mux branch and the clk branch at most once.
    set muxed {}
    set direct {}
    foreach name $order {
        if {$clock_kind($name) eq "muxed"} {
            lappend muxed $name
        } else {
            lappend direct $name
        }
    }
    set order [concat $muxed $direct]

    # A synchronizer stage must not drive a scan output
    if {[string match $sync_pattern [lindex $order end]]} {
        for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
            if {![string match $sync_pattern [lindex $order $position]]} {
                break
            }
        }
        set tail  [lindex $order $position]
        set order [lreplace $order $position $position]
        lappend order $tail
    }
    set chain_flops($chain) $order
}

# ============================================================================
# Connections
# ============================================================================

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set link_length 0.0
set clock_changes 0
for {set chain 0} {$chain < $chain_count} {incr chain} {

    # The ports were buffered before the chains existed, when scan_in had no
    # load, so each chain starts behind an input buffer of its own here.
    set port [$block findBTerm scan_in\[$chain\]]
    set port_net [$port getNet]
    set previous_net ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set output [[$iterm getInst] findITerm Y]
            set previous_net [$output getNet]
            if {$previous_net eq "NULL"} {
                set previous_net [odb::dbNet_create $block scan_in_buffered_$chain]
                $output connect $previous_net
            }
        }
    }
    if {$previous_net eq ""} {
        set box [$port getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$box xMin]))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$box yMin]))}]
        set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set previous_net [odb::dbNet_create $block scan_in_buffered_$chain]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $previous_net
    }
    set previous ""
    foreach name $chain_flops($chain) {
        set inst [$block findInst $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net

        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block ${name}_qn]
            $output connect $previous_net
        }
        if {$previous ne ""} {
            set box_a [[$block findInst $previous] getBBox]
            set box_b [$inst getBBox]
            set link_length [expr {$link_length + (abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])) / double($dbu)}]
            if {($clock_kind($previous) eq "muxed") != ($clock_kind($name) eq "muxed")} {
                incr clock_changes
            }
        }
        set previous $name
    }

    # The port's tie-low buffer is kept and moved to the last flop, or a
    # buffer is added where the port has none.
    set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set old_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous_net

        # Ties and buffers left without loads go with their nets
        while {$old_net ne "NULL" && [$old_net getBTerms] eq ""} {
            set kept 0
            foreach iterm [$old_net getITerms] {
                incr kept [expr {[$iterm isInputSignal] || ![regexp {^(BUF|TIE)} [[[$iterm getInst] getMaster] getName]]}]
            }
            if {$kept > 0} {
                break
            }
            set next_net NULL
            foreach iterm [$old_net getITerms] {
                set stale [$iterm getInst]
                if {[string match BUF* [[$stale getMaster] getName]]} {
                    set next_net [[$stale findITerm A] getNet]
                }
                if {[regexp {^(BUF|TIE)} [[$stale getMaster] getName]]} {
                    odb::dbInst_destroy $stale
                }
            }
            odb::dbNet_destroy $old_net
            set old_net $next_net
        }
    } else {
        if {$driver ne ""} {
            set tie [$driver getInst]
            $driver disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        set last   [$block findInst $previous]
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $port_net
    }
}

# Outputs at 0 outside test mode
source $::env(FLOW_ROOT)/flow/scripts/scan/gate_outputs.tcl
scan_gate_outputs $block

# ============================================================================
# Chain file and summary
# ============================================================================

# Each flop inverts (QN only), so the bit at a flop's QN has passed through
# position + 1 inversions since scan_in.
file mkdir [file dirname $chain_file]
set stream [open $chain_file w]
puts $stream "# chain position instance polarity"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach name $chain_flops($chain) {
        set polarity [expr {($position + 1) % 2 ? "inverted" : "true"}]
        puts $stream [format "%-2d %5d %s %s" $chain $position $name $polarity]
        incr position
    }
    lappend lengths $position
}
close $stream

puts "stitch: $flop_count scan flops in $chain_count chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "stitch: chain lengths $lengths"
puts "stitch: clocks $kind_count(free) free, $kind_count(gated) gated, $kind_count(muxed) through the test clock mux, $clock_changes changes between clk and mux branches"
puts [format "stitch: %.0f um of links between flops, %.2f um a link" $link_length [expr {$link_length / ($flop_count - $chain_count)}]]
puts "stitch: chain order in $chain_file"
