# ----------------------------------------------------------------------------
# pre_cts.tcl  Clock gates beside their registers, SRAM clock pins off
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- clock gates
# Synthesis instantiates ICGx1. Its output drives the root buffer of the
# gated branch, which the tree builder places among the gate's registers:
# in a trial tree on the placed database of run place-3 that input slewed
# 167 ps at the slow corner (u_lcp_scheduler.stage4_gclk), on the path of
# the latest sink. Each gate becomes the SLVT ICGx3, which drives such a
# wire in a fraction of the time; there are 253 of them.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set resized 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr resized
    }
}
puts "pre_cts: $resized clock gates resized to [$gate_master getName]"

# ---------------------------------------------------------------- gate clones
# A gate of 200 registers or more is cloned, and its registers are split in
# two at the median of their longer extent, each half on a gate of its own.
# The gated tree of one such gate spans its registers' two groups: on run
# cts-14 its middle net reached 64 x 42 um, slewed 83 ps at the typical corner,
# and the branch read 60 ps of wire on global-route parasitics (run cts-10).
set cloned 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $loads] < 200} {
        continue
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set half [expr {[llength $loads] / 2}]
    set second [lrange [lsort -integer -index $axis $loads] $half end]

    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone]
    set clone_net [odb::dbNet_create $block [$gated_net getName]_clone]
    foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach load $second {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $clone_net
    }
    $clone setLocation {*}[$inst getLocation]
    $clone setPlacementStatus PLACED
    incr cloned
}
puts "pre_cts: $cloned clock gates of 200 registers or more cloned"

# The placer pulls a clock gate toward its enable logic, up to 100 um from
# its registers. Each gate moves to the centre of its registers before the
# tree is built, which keeps the gated branches short and lets the gate's
# clock arrive later, closer to the registers that launch its enable.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] || [$inst isFixed]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            incr count
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {$count == 0} {
        continue
    }
    $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
        [expr {$sum_y / $count - [$master getHeight] / 2}]
    incr moved
}
detailed_placement
puts "pre_cts: $moved clock gates moved to their registers"

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder puts macros on a separate, early branch. Their clock pins
# leave the net here and join the register tree in post_cts.tcl, so the
# names are kept in a global that both hooks share.
set ::flow_macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
        continue
    }
    lappend ::flow_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "pre_cts: [llength $::flow_macro_clock_pins] macro clock pins taken off the clock net"


# ---------------------------------------------------------------- root buffer
# The tree builder puts its root buffer at the centre of the sinks, 114 um
# from the south-centre clk pin, so the port's driving cell drove that wire
# (55 ps and a 114 ps slew at the slow corner, runs cts-3 and cts-4). A
# buffer of the clock list beside the pin now drives it, and the tree is
# built below that buffer. With the delay-buffer trim (trial cts-6) the
# insertion at SS fell from 366.1 to 357.1 ps and every clock-tree pin
# stayed under 60 ps at the typical corner; without the trim it had made
# the tree worse (trial before cts-4: 444.7 ps).
set clock_port  [$block findBTerm clk]
set port_net    [$clock_port getNet]
set root_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set root_buffer [odb::dbInst_create $block $root_master clock_root_buffer]
set root_net    [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $root_net
    }
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
set pin_box [$clock_port getBBox]
set core    [$block getCoreArea]
$root_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$root_master getWidth] / 2}] \
    [expr {max([$core yMin], [$pin_box yMax])}]
$root_buffer setPlacementStatus PLACED
detailed_placement
global_connect
puts "pre_cts: [$root_master getName] clock_root_buffer beside the clk pin"
