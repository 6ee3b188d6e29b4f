# ----------------------------------------------------------------------------
# eco.tcl  Post-route repair with incremental detailed routing
# ----------------------------------------------------------------------------

# The top session routes; the repairs run in child sessions of this script
# (ECO_STEP), one SDC each, because OpenROAD holds one set of constraints at
# a time. The routing session never extracts: extraction rewrites every
# wire and drops the router's patch shapes, and a detailed route after it
# reads thousands of violations.

foreach variable {ECO_INPUT ECO_INPUT_SDC ECO_OUTPUT ECO_DIR ECO_FUNC_SDC ECO_SHIFT_SDC
                  ECO_SLOW_LIBS ECO_FAST_LIBS ECO_LAYER_RC ECO_RCX_RULES ECO_FILL_CELLS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        utl::error FLW 960 "eco: $variable is not set"
    }
}
proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set ::eco_dir     $::env(ECO_DIR)
set ::eco_step    [eco_setting ECO_STEP route]
set ::eco_threads [eco_setting NUM_CORES 4]
file mkdir $::eco_dir

source [file join [file dirname $::env(ECO_RCX_RULES)] liberty_suppressions.tcl]
suppress_message STA 1212

# ============================================================================
# Shared steps
# ============================================================================

proc eco_load {odb {libraries 1}} {
    if {$libraries} {
        define_corners slow fast
        foreach library $::env(ECO_SLOW_LIBS) {
            read_liberty -corner slow $library
        }
        foreach library $::env(ECO_FAST_LIBS) {
            read_liberty -corner fast $library
        }
    }
    read_db $odb
    if {$libraries} {
        source $::env(ECO_LAYER_RC)
    }
    set_routing_layers -signal [eco_setting ECO_MIN_LAYER M2]-[eco_setting ECO_MAX_LAYER M7] \
        -clock [eco_setting ECO_MIN_CLOCK_LAYER M4]-[eco_setting ECO_MAX_LAYER M7]
    set_global_routing_layer_adjustment [eco_setting ECO_MIN_LAYER M2]-[eco_setting ECO_MAX_LAYER M7] 0.15
    if {$libraries && [eco_setting ECO_DONT_USE ""] ne ""} {
        set_dont_use $::env(ECO_DONT_USE)
    }
}

proc eco_report {mode stage} {
    puts [format "eco: %-5s %-6s setup WNS %s TNS %s, hold WNS %s TNS %s (ps)" $mode $stage \
        [sta::format_time [sta::worst_slack_cmd max] 1] \
        [sta::format_time [sta::total_negative_slack_cmd max] 1] \
        [sta::format_time [sta::worst_slack_cmd min] 1] \
        [sta::format_time [sta::total_negative_slack_cmd min] 1]]
}

# Signal nets of every instance, by pin: {master x y {pin net ...}}
proc eco_snapshot {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
    }
    return $state
}

# Every net of a new, resized, moved or removed instance, and the old and
# new net of each reconnected pin
proc eco_changed_nets {block before} {
    set changed [dict create]
    set after [eco_snapshot $block]
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            foreach {pin net} [lindex $state 3] {
                dict set changed $net 1
            }
            continue
        }
        set old [dict get $before $name]
        if {$old eq $state} {
            continue
        }
        if {[lrange $old 0 2] ne [lrange $state 0 2]} {
            foreach {pin net} [concat [lindex $old 3] [lindex $state 3]] {
                dict set changed $net 1
            }
            continue
        }
        set old_nets [lindex $old 3]
        set new_nets [lindex $state 3]
        foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
            set old_net [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
            set new_net [expr {[dict exists $new_nets $pin] ? [dict get $new_nets $pin] : ""}]
            if {$old_net ne $new_net} {
                foreach net [list $old_net $new_net] {
                    if {$net ne ""} {
                        dict set changed $net 1
                    }
                }
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach {pin net} [lindex $state 3] {
                dict set changed $net 1
            }
        }
    }
    set existing {}
    foreach name [dict keys $changed] {
        if {[$block findNet $name] ne "NULL"} {
            lappend existing $name
        }
    }
    return $existing
}

proc eco_read_list {file} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

# Pins that the detailed router reported without an access point
# (DRT-1231) in a log, from byte offset start on
proc eco_access_failures {log start} {
    if {$log eq "" || ![file exists $log]} {
        return {}
    }
    set channel [open $log]
    seek $channel $start
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    return [lsort -unique $pins]
}

proc eco_append_list {file names} {
    set channel [open $file a]
    foreach name $names {
        puts $channel $name
    }
    close $channel
}

# Extracted parasitics for every net the ECO has not changed, placement
# estimates for the rest. The SDC's loads are timed wrongly on parasitics
# read before them, so the SPEF is read again after the constraints.
proc eco_parasitics {block spef} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    eco_estimate_nets $block [eco_read_list $::eco_dir/eco_changed_nets.txt]
}

proc eco_estimate_nets {block names} {
    set count 0
    foreach name $names {
        if {[$block findNet $name] ne "NULL"} {
            set net [sta::find_net $name]
            if {$net ne "NULL" && $net ne ""} {
                est::estimate_parasitic_net $net
                incr count
            }
        }
    }
    return $count
}

# repair_design and repair_timing switch a routed design to detailed-routing
# parasitics, whose updates of changed nets go through global routes rebuilt
# from the guides and stop with RSZ-0074. The routing state is hidden for
# the repair, so changed nets are estimated from placement and every other
# net keeps its extracted parasitics.
proc eco_unrouted {body} {
    rename ::design_is_routed ::eco_design_is_routed
    proc ::design_is_routed {args} { return 0 }
    try {
        uplevel 1 $body
    } finally {
        rename ::design_is_routed {}
        rename ::eco_design_is_routed ::design_is_routed
    }
}

proc eco_load_procs {file} {
    set channel [open $file]
    set command ""
    foreach line [split [read $channel] \n] {
        append command $line \n
        if {[info complete $command]} {
            if {[regexp {^\s*proc\s} $command]} {
                uplevel #0 $command
            }
            set command ""
        }
    }
    close $channel
}

# A sourced script's own variables stay out of this script's
proc eco_isolated {file} {
    source $file
}

# The test controls are held by case analysis in both modes, and their
# nets are left unrepaired under it. They are released for the repair, as
# in the flow's global-route step.
proc eco_repair_design {mode} {
    set controls [get_ports {test_mode scan_en}]
    unset_case_analysis $controls
    repair_design -slew_margin [eco_setting ECO_SLEW_MARGIN 10] -cap_margin 10
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] $controls
    eco_report $mode design
}

# repair_design sizes its buffers on placement estimates, which read some
# routed nets short. A net that extraction still puts within the slew
# margin of the limit gets a buffer beside its driver.
proc eco_slew_buffers {mode} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set limit [expr {[rsz::default_max_slew] * (1 - [eco_setting ECO_SLEW_MARGIN 10] / 100.0)}]
    set_max_transition [sta::time_sta_ui $limit] [current_design]
    set report $::eco_dir/eco_slew_$mode.rpt
    report_check_types -max_slew -violators -digits 1 > $report
    set channel [open $report]
    set nets [dict create]
    foreach line [split [read $channel] \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set net [sta::sta_to_db_net [$pin net]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set nets [$net getName] $net
        }
    }
    close $channel
    set buffer_cell [eco_setting ECO_SLEW_BUFFER BUFx4_ASAP7_75t_R]
    foreach net [dict values $nets] {
        set location ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set location [[$iterm getInst] getLocation]
            }
        }
        if {$location eq ""} {
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set location [list [$box xMin] [$box yMin]]
            }
        }
        lassign $location x y
        set core [$block getCoreArea]
        set x [expr {max([$core xMin], min([$core xMax], $x))}]
        set y [expr {max([$core yMin], min([$core yMax], $y))}]
        insert_buffer -net [sta::find_net [$net getName]] -buffer_cell $buffer_cell \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name slew_buffer -net_name slew_net
    }
    puts "eco: $mode slew buffers on [dict size $nets] nets within the margin of the limit"
}

# With ECO_RESUME=1 a step whose output exists is not run again
proc eco_child {step mode input output} {
    set log $::eco_dir/[file rootname [file tail $output]].log
    if {[eco_setting ECO_RESUME 0] && [file exists $output]} {
        puts "eco: $step in $mode mode kept, $output exists"
        return
    }
    puts "eco: $step in $mode mode, log $log"
    set start [clock seconds]
    set status [catch {
        exec env ECO_STEP=$step ECO_MODE=$mode ECO_STEP_INPUT=$input ECO_STEP_OUTPUT=$output \
            [info nameofexecutable] -threads $::eco_threads -no_init -no_splash -exit [info script] \
            > $log 2>@1
    } message]
    if {[catch {exec grep -E {^eco: |^test_clock_balance: |^gate_outputs: |RSZ-0|ERROR} $log} summary]} {
        set summary ""
    }
    foreach line [split $summary \n] {
        puts "  $line"
    }
    if {$status} {
        utl::error FLW 961 "eco: the $step step in $mode mode failed, see $log"
    }
    puts "eco: $step in $mode mode took [expr {[clock seconds] - $start}] s"
}

# ============================================================================
# Child: extraction of the routed input
# ============================================================================

if {$::eco_step eq "extract"} {
    read_db $::env(ECO_STEP_INPUT)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $::env(ECO_STEP_OUTPUT)
    exit
}

# ============================================================================
# Child: repair under one mode's constraints
# ============================================================================

if {$::eco_step eq "repair"} {
    set mode $::env(ECO_MODE)
    set sdc [expr {$mode eq "shift" ? $::env(ECO_SHIFT_SDC) : $::env(ECO_FUNC_SDC)}]
    eco_load $::env(ECO_STEP_INPUT)
    set block [ord::get_db_block]
    set first [expr {![file exists $::eco_dir/eco_before.txt]}]

    # The untouched layout, for legalization and rerouting later
    if {$first} {
        remove_fillers
        set channel [open $::eco_dir/eco_before.txt w]
        foreach inst [$block getInsts] {
            puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        close $channel
    }
    set before [eco_snapshot $block]

    # Scan outputs held low outside test mode. Cells go and come by odb
    # here, ahead of any parasitics estimate, which such edits leave in an
    # invalid state (EST-0104).
    if {$first} {
        source $::env(ECO_GATE_OUTPUTS_TCL)
        scan_gate_outputs $block
    }

    set ::clock_tree_built 1
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::eco_dir/eco_before.spef
    }
    read_sdc $sdc
    if {$mode eq "shift"} {
        source [file join [file dirname [file normalize [info script]]] shift_view.tcl]
    }
    eco_parasitics $block $::eco_dir/eco_before.spef
    eco_report $mode start

    if {$first} {
        # Input buffers on scan inputs that drive their chain's first flop
        # directly; the chains are stitched after the ports are buffered
        set buffer_cell [eco_setting ECO_SCAN_IN_BUFFER BUFx2_ASAP7_75t_R]
        set core [$block getCoreArea]
        foreach bterm [$block getBTerms] {
            if {![string match scan_in* [$bterm getName]]} {
                continue
            }
            set net [$bterm getNet]
            set buffered 1
            foreach iterm [$net getITerms] {
                if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set buffered 0
                }
            }
            if {$buffered} {
                continue
            }
            set box [$bterm getBBox]
            set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
            set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
            set units [[ord::get_db_tech] getDbUnitsPerMicron]
            regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ stem
            insert_buffer -net [sta::find_net [$net getName]] -buffer_cell $buffer_cell \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name [string trimright $stem _]_buffer
            puts "eco: [$bterm getName] buffered"
        }

        # Shift clock ahead of the test clock mux. The balance script runs
        # on placement estimates and uses trim_sinks of the tree trimming
        # script, whose procedures alone are loaded.
        if {[eco_setting ECO_BALANCE_TCL ""] ne ""} {
            eco_load_procs $::env(ECO_CLOCK_TRIM_TCL)
            eco_isolated $::env(ECO_BALANCE_TCL)
        }
        eco_parasitics $block $::eco_dir/eco_before.spef
        eco_estimate_nets $block [eco_changed_nets $block $before]
        eco_report $mode edits
    }

    set hold_margin  [eco_setting ECO_HOLD_MARGIN 5]
    set setup_margin [eco_setting ECO_SETUP_MARGIN 0]
    eco_unrouted {
        if {$first} {
            eco_repair_design $mode
        }
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
        eco_report $mode hold
        if {$mode eq "func"} {
            repair_timing -setup -setup_margin $setup_margin \
                {*}[eco_setting ECO_SETUP_ARGS "-skip_pin_swap -skip_gate_cloning"]
            eco_report $mode setup
        }
        eco_repair_design $mode
        eco_slew_buffers $mode
    }
    eco_report $mode end
    report_check_types -max_slew -max_capacitance -violators -digits 1

    set changed [eco_changed_nets $block $before]
    eco_append_list $::eco_dir/eco_changed_nets.txt $changed
    puts "eco: [llength $changed] nets changed in $mode mode"
    write_db $::env(ECO_STEP_OUTPUT)
    exit
}

# ============================================================================
# Child: targeted repair (ECO_REPAIRS = targeted)
# ============================================================================

# Clock nets driven by a tree buffer whose sinks fall into two groups more
# than ECO_SPLIT_GAP um apart (in x or in y) get a second driver. The
# buffer moves to the centre of the group nearer to it, and a copy of it,
# fed from the same net, goes to the centre of the other group, which it
# then drives. Both drivers stay on the same tree level, so the sinks keep
# their level count. Such nets came from clusters that straddle an SRAM
# (run closure-2: a register leaf spanning 142 to 224 um across the
# staging ring's SRAMs, 131.8 ps of clock-pin slew at TT; a root leaf
# feeding a bank's write-gate clone 30 um beyond its other gates, the late
# end of the tree). Edits go by odb, ahead of any parasitics estimate.
proc eco_split_gap {points} {
    # Largest gap between consecutive coordinates: {gap threshold}
    set sorted [lsort -real $points]
    set best 0
    set cut 0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i] - [lindex $sorted [expr {$i - 1}]]}]
        if {$gap > $best} {
            set best $gap
            set cut [expr {([lindex $sorted $i] + [lindex $sorted [expr {$i - 1}]]) / 2.0}]
        }
    }
    return [list $best $cut]
}

proc eco_centre {points} {
    set sx 0.0
    set sy 0.0
    foreach {x y} $points {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [expr {[llength $points] / 2}]
    return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# Leaf nets of the tree (every sink a flip-flop or a clock gate) with a
# sink whose slew at the slow corner exceeds ECO_SPLIT_SLEW ps, on the
# extracted parasitics
proc eco_slow_leaves {block} {
    set limit [expr {[eco_setting ECO_SPLIT_SLEW 60] * 1e-12}]
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set leaf 1
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
                break
            }
            set pin [sta::find_pin [$iterm getName]]
            if {$pin ne "NULL" && $pin ne ""} {
                set slew [get_property $pin slew_max]
                set worst [expr {max($worst, [sta::time_ui_sta $slew])}]
            }
        }
        if {$leaf && $worst > $limit} {
            dict set nets [$net getName] [format %.1f [expr {$worst * 1e12}]]
        }
    }
    puts "eco: [dict size $nets] clock leaf nets with a sink over [eco_setting ECO_SPLIT_SLEW 60] ps of slew at the slow corner"
    return $nets
}

proc eco_split_leaves {block candidates} {
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {[eco_setting ECO_SPLIT_GAP 25] * $dbu}]
    set core [$block getCoreArea]
    set splits {}
    foreach name [dict keys $candidates] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            continue
        }
        set driver [$output getInst]
        set master [$driver getMaster]
        if {![string match BUF* [$master getName]]} {
            continue
        }
        set sinks {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            lappend sinks [list $iterm $x $y]
            lappend xs $x
            lappend ys $y
        }
        if {[llength $sinks] < 2} {
            continue
        }
        lassign [eco_split_gap $xs] gap_x cut_x
        lassign [eco_split_gap $ys] gap_y cut_y
        if {max($gap_x, $gap_y) <= $limit} {
            continue
        }
        set axis [expr {$gap_x >= $gap_y ? 1 : 2}]
        set cut [expr {$axis == 1 ? $cut_x : $cut_y}]
        set low {}
        set high {}
        foreach sink $sinks {
            if {[lindex $sink $axis] < $cut} {
                lappend low $sink
            } else {
                lappend high $sink
            }
        }
        # The group on the driver's side keeps it
        lassign [$driver getLocation] dx dy
        set side [expr {$axis == 1 ? $dx : $dy}]
        if {$side < $cut} {
            set near $low
            set far $high
        } else {
            set near $high
            set far $low
        }
        set input_net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input_net [$iterm getNet]
                set input_pin [[$iterm getMTerm] getName]
            }
        }
        if {$input_net eq "" || $input_net eq "NULL"} {
            continue
        }
        set output_pin [[$output getMTerm] getName]
        set width [$master getWidth]
        set height [$master getHeight]
        set points {}
        foreach sink $near {
            lappend points [lindex $sink 1] [lindex $sink 2]
        }
        lassign [eco_centre $points] nx ny
        set points {}
        foreach sink $far {
            lappend points [lindex $sink 1] [lindex $sink 2]
        }
        lassign [eco_centre $points] fx fy
        set clamp {{x y w h core} {
            list [expr {max([$core xMin], min([$core xMax] - $w, $x - $w / 2))}] \
                 [expr {max([$core yMin], min([$core yMax] - $h, $y - $h / 2))}]
        }}
        set before_span [expr {max($gap_x, $gap_y) / double($dbu)}]
        $driver setLocation {*}[apply $clamp $nx $ny $width $height $core]
        $driver setPlacementStatus PLACED
        set copy_name [$driver getName]_eco
        set suffix 0
        while {[$block findInst $copy_name] ne "NULL"} {
            set copy_name [$driver getName]_eco[incr suffix]
        }
        set copy [odb::dbInst_create $block $master $copy_name]
        set net_name [$net getName]_eco
        set count 0
        while {[$block findNet $net_name] ne "NULL"} {
            set net_name [$net getName]_eco[incr count]
        }
        set new_net [odb::dbNet_create $block $net_name]
        $new_net setSigType CLOCK
        [$copy findITerm $input_pin] connect $input_net
        [$copy findITerm $output_pin] connect $new_net
        foreach sink $far {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $new_net
        }
        $copy setLocation {*}[apply $clamp $fx $fy $width $height $core]
        $copy setPlacementStatus PLACED
        lappend splits [format "%s (%d and %d sinks, gap %.1f um, %s ps)" [$net getName] [llength $near] [llength $far] $before_span [dict get $candidates $name]]
    }
    puts "eco: [llength $splits] clock nets split at a gap over [eco_setting ECO_SPLIT_GAP 25] um"
    foreach line $splits {
        puts "eco:   split $line"
    }
    global_connect
    return [llength $splits]
}

# The split step: the functional constraints find the slow leaves, and
# odb edits split them. Parasitics estimates taken before such edits are
# not valid after them (EST-0104), so the hold repair runs in a session of
# its own on the written database.
if {$::eco_step eq "split"} {
    eco_load $::env(ECO_STEP_INPUT)
    set block [ord::get_db_block]
    remove_fillers
    set channel [open $::eco_dir/eco_before.txt w]
    foreach inst [$block getInsts] {
        puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    close $channel
    set before [eco_snapshot $block]
    set ::clock_tree_built 1
    eco_parasitics $block $::eco_dir/eco_before.spef
    read_sdc $::env(ECO_FUNC_SDC)
    eco_parasitics $block $::eco_dir/eco_before.spef
    eco_report func start
    eco_split_leaves $block [eco_slow_leaves $block]
    set changed [eco_changed_nets $block $before]
    eco_append_list $::eco_dir/eco_changed_nets.txt $changed
    puts "eco: [llength $changed] nets changed by the splits"
    write_db $::env(ECO_STEP_OUTPUT)
    exit
}

# Hold repair under one mode's constraints with a small margin. Nothing
# else is repaired here: setup and slew are left to the threshold swaps
# after the route, which need no routing.
if {$::eco_step eq "targeted"} {
    set mode $::env(ECO_MODE)
    set sdc [expr {$mode eq "shift" ? $::env(ECO_SHIFT_SDC) : $::env(ECO_FUNC_SDC)}]
    eco_load $::env(ECO_STEP_INPUT)
    set block [ord::get_db_block]
    set before [eco_snapshot $block]
    set ::clock_tree_built 1
    eco_parasitics $block $::eco_dir/eco_before.spef
    read_sdc $sdc
    if {$mode eq "shift"} {
        source [file join [file dirname [file normalize [info script]]] shift_view.tcl]
    }
    eco_parasitics $block $::eco_dir/eco_before.spef
    eco_report $mode start
    eco_unrouted {
        repair_timing -hold -hold_margin [eco_setting ECO_TARGET_HOLD_MARGIN 3] -setup_margin 0
    }
    eco_report $mode hold
    set changed [eco_changed_nets $block $before]
    eco_append_list $::eco_dir/eco_changed_nets.txt $changed
    puts "eco: [llength $changed] nets changed in $mode mode"
    write_db $::env(ECO_STEP_OUTPUT)
    exit
}

# ============================================================================
# Repairs: functional, shift, functional again
# ============================================================================

set start [clock seconds]
if {![eco_setting ECO_RESUME 0]} {
    foreach stale {eco_before.txt eco_changed_nets.txt eco_before.spef eco_split.odb eco_func.odb eco_shift.odb eco_repaired.odb} {
        file delete $::eco_dir/$stale
    }
}
eco_child extract none $::env(ECO_INPUT) $::eco_dir/eco_before.spef
if {[eco_setting ECO_REPAIRS full] eq "targeted"} {
    eco_child split func $::env(ECO_INPUT) $::eco_dir/eco_split.odb
    eco_child targeted func $::eco_dir/eco_split.odb $::eco_dir/eco_func.odb
    eco_child targeted shift $::eco_dir/eco_func.odb $::eco_dir/eco_repaired.odb
} else {
    eco_child repair func $::env(ECO_INPUT) $::eco_dir/eco_func.odb
    eco_child repair shift $::eco_dir/eco_func.odb $::eco_dir/eco_shift.odb
    eco_child repair func $::eco_dir/eco_shift.odb $::eco_dir/eco_repaired.odb
}
puts "eco: repairs took [expr {[clock seconds] - $start}] s"

# ============================================================================
# Legalization
# ============================================================================

eco_load $::eco_dir/eco_repaired.odb 0
set block [ord::get_db_block]
set original [dict create]
set channel [open $::eco_dir/eco_before.txt]
while {[gets $channel line] >= 0} {
    dict set original [lindex $line 0] [lrange $line 1 end]
}
close $channel

set touched [dict create]
foreach name [eco_read_list $::eco_dir/eco_changed_nets.txt] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $name $net
    }
}

# Cells of the routed layout are locked, so only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name]
        && [dict get $original $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
set failed [catch {detailed_placement} message]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Where a new cell finds no gap it may push its neighbours aside; their
# nets are rerouted with the rest
if {$failed} {
    puts "eco: legalization with locked neighbours failed ($message), legalizing with neighbours free"
    detailed_placement
}
check_placement -verbose

# ============================================================================
# Incremental detailed route
# ============================================================================

set added 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name]} {
        incr added
    } elseif {[dict get $original $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr moved
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# The router keeps every net that still has wires and routes only the others
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# An incremental global route in this session sees none of the children's
# changes, so each changed net gets guides over the box of its pins, a
# margin wider, on the routing layers above the pin layer, and on the pin
# layer only around its pins. Its old guides no longer reach the new or
# moved pins.
set margin [expr {int([eco_setting ECO_GUIDE_MARGIN 2.0] * [$block getDbUnitsPerMicron])}]
set bottom [[[ord::get_db_tech] findLayer [eco_setting ECO_MIN_LAYER M2]] getRoutingLevel]
set top [[[ord::get_db_tech] findLayer [eco_setting ECO_MAX_LAYER M7]] getRoutingLevel]
set die [$block getDieArea]
set pin_layers {}
set guide_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$layer getRoutingLevel] < $bottom} {
        lappend pin_layers $layer
    } elseif {[$layer getRoutingLevel] <= $top} {
        lappend guide_layers $layer
    }
}
proc eco_guide_box {die box margin} {
    return [odb::new_Rect \
        [expr {max([$die xMin], [lindex $box 0] - $margin)}] \
        [expr {max([$die yMin], [lindex $box 1] - $margin)}] \
        [expr {min([$die xMax], [lindex $box 2] + $margin)}] \
        [expr {min([$die yMax], [lindex $box 3] + $margin)}]]
}
proc eco_guide_net {net die margin pin_layers guide_layers} {
    $net clearGuides
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        return 0
    }
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        foreach layer $pin_layers {
            odb::dbGuide_create $net $layer $layer [eco_guide_box $die \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $margin] 0
        }
    }
    set area [eco_guide_box $die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] $margin]
    foreach layer $guide_layers {
        odb::dbGuide_create $net $layer $layer $area 0
    }
    return 1
}
set guided 0
foreach net [dict values $touched] {
    incr guided [eco_guide_net $net $die $margin $pin_layers $guide_layers]
}
puts "eco: $guided nets given guides over their pins"

set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco: $added cells added, $moved resized or moved, $unrouted of $signal_nets nets to route"

# The router sweeps the whole die even for a few nets, so a layout that
# needed no repair is not routed again
global_connect
set drc_report $::eco_dir/eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 {*}[eco_setting ECO_ROUTE_ARGS ""]]
if {$unrouted > 0} {
    set start [clock seconds]
    # The router can stop with DRT-1231 (a pin without an access point) on
    # a net that the repairs did not touch (run eco-3).
    # Such a net loses its wires and gets guides like a changed one, and
    # the route starts again, up to ECO_ACCESS_RETRIES times. The pins are
    # read from this session's log (ECO_LOG), after the point where the
    # failed attempt began.
    set log [eco_setting ECO_LOG ""]
    set attempt 0
    while {1} {
        set offset [expr {$log ne "" && [file exists $log] ? [file size $log] : 0}]
        if {![catch {detailed_route {*}$route_args} message]} {
            break
        }
        incr attempt
        set pins [eco_access_failures $log $offset]
        if {$attempt > [eco_setting ECO_ACCESS_RETRIES 3] || [llength $pins] == 0} {
            utl::error FLW 964 "eco: detailed route failed ($message), attempt $attempt,\
                [llength $pins] pins without an access point found in '$log'"
        }
        set nets 0
        foreach pin $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                utl::error FLW 965 "eco: pin $pin of DRT-1231 not found in the database"
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr nets [eco_guide_net $net $die $margin $pin_layers $guide_layers]
        }
        puts "eco: detailed route attempt $attempt stopped on [llength $pins] pins without an access point;\
            $nets nets unrouted and given guides, routing again"
    }
    puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < 3} {
        repair_antennas
        detailed_route {*}$route_args
        incr antenna_rounds
    }
} else {
    puts "eco: no net to route, the routed layout is kept"
    close [open $drc_report w]
}

# ============================================================================
# Fill and checks
# ============================================================================

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# Written before the checks, so that a failed route can be inspected
write_db $::env(ECO_OUTPUT)
file copy -force $::env(ECO_INPUT_SDC) [file rootname $::env(ECO_OUTPUT)].sdc
puts "eco: wrote $::env(ECO_OUTPUT)"

set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $::eco_dir/eco_antennas.log]
set open [expr {![design_is_routed -verbose]}]
puts "eco: $markers router markers, $antennas antenna violations, open nets: $open"
if {$markers > 0} {
    utl::error FLW 962 "eco: detailed route ended with $markers violations, see $drc_report"
}
if {$open} {
    utl::error FLW 963 "eco: the design has open nets"
}
if {$antennas} {
    utl::error FLW 964 "eco: antenna violations remain"
}
