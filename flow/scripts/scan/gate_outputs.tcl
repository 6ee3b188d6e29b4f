# ----------------------------------------------------------------------------
# gate_outputs.tcl  Scan outputs held low outside test mode
# ----------------------------------------------------------------------------

# Each scan_out buffer is fed by an AND of its chain's last flop and
# test_mode, so the outputs stay at 0 in functional operation, as the RTL
# ties them. The buffer stays at the port. A port that is already gated is
# left alone, so the step can be repeated on a database stitched before it
# existed.

proc scan_gate_outputs {block} {
    set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    set test_mode_net [[$block findBTerm test_mode] getNet]

    # test_mode behind its input buffer
    set loads {}
    foreach iterm [$test_mode_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set test_mode_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }

    set gated 0
    set kept  0
    set chain 0
    while {[set port [$block findBTerm scan_out\[$chain\]]] ne "NULL"} {
        set port_net [$port getNet]
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::error FLW 940 "gate_outputs: scan_out\[$chain\] has no driver"
        }
        set buffer [$driver getInst]
        set master [[$buffer getMaster] getName]
        if {![string match BUF* $master]} {
            utl::error FLW 941 "gate_outputs: scan_out\[$chain\] is driven by $master, not a buffer"
        }
        set buffer_input [$buffer findITerm A]
        set chain_net    [$buffer_input getNet]
        set gate ""
        foreach iterm [$chain_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }

        if {$gate ne "" && [string match AND2* [[$gate getMaster] getName]]
            && [[$gate findITerm B] getNet] eq $test_mode_net} {
            incr kept
        } else {
            set gate_net [odb::dbNet_create $block scan_out_gated_$chain]
            $buffer_input disconnect
            $buffer_input connect $gate_net

            set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
            $gate setLocation {*}[$buffer getLocation]
            $gate setPlacementStatus PLACED
            [$gate findITerm A] connect $chain_net
            [$gate findITerm B] connect $test_mode_net
            [$gate findITerm Y] connect $gate_net
            incr gated
        }
        incr chain
    }
    if {$chain == 0} {
        utl::error FLW 942 "gate_outputs: no scan_out ports"
    }
    puts "gate_outputs: $gated scan outputs gated with test_mode, $kept already gated"
    return $gated
}
