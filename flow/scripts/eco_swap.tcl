# ----------------------------------------------------------------------------
# eco_swap.tcl  Threshold swaps on the routed layout
# ----------------------------------------------------------------------------

# The RVT, LVT and SLVT versions of a cell have the same size and pin shapes
# and differ only in their threshold layers, so a swap needs no routing.
# Each pair of masters is compared in the database before its first swap.
# Cells on failing setup paths at the slow corner move one threshold down
# (RVT to LVT, LVT to SLVT) while the SLVT share stays under the set-up's
# cap, and a round that costs hold is undone. Cells on failing hold paths
# at the fast corner then move one threshold up, in the functional mode
# and then in the shift mode, where every path through them keeps the
# setup margin at the slow corner, and a round that costs setup is undone.
# A failing hold path with no data cell left to slow gets a later launch:
# the tree buffer that clocks its launching register moves one threshold
# up within the set-up's clock-tree buffer list, where setup and hold
# elsewhere allow.
# Parasitics come from the routed layout's extraction (ECO_SPEF), read for
# both corners.

# read_sdc adds to the constraints in force, and nothing takes a whole mode
# out again, so each mode is timed in a child session of this script
# (ECO_STEP). Shift-mode hold paths are found under the shift constraints,
# and their cells are swapped in a functional session, where the setup
# paths that a swap slows are timed. The top session loads no design, so
# only one copy is in memory at a time.

foreach variable {ECO_INPUT ECO_OUTPUT ECO_SPEF ECO_FUNC_SDC ECO_SLOW_LIBS ECO_FAST_LIBS ECO_CELLS_TCL} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        utl::error FLW 970 "eco_swap: $variable is not set"
    }
}
proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set ::eco_step      [eco_setting ECO_STEP top]
set ::eco_dir       [eco_setting ECO_DIR [file dirname $::env(ECO_SPEF)]]
set ::eco_shift_sdc [eco_setting ECO_SHIFT_SDC [file join [file dirname $::env(ECO_FUNC_SDC)] ulmac_shift.sdc]]

# ============================================================================
# Top session: one child a step
# ============================================================================

proc eco_child {step input output {list ""}} {
    set log [file rootname $output].log
    set status [catch {
        exec env ECO_STEP=$step ECO_STEP_INPUT=$input ECO_STEP_OUTPUT=$output ECO_STEP_LIST=$list \
            ECO_SHIFT_SDC=$::eco_shift_sdc ECO_DIR=$::eco_dir \
            [info nameofexecutable] -threads [ord::thread_count] -no_init -no_splash -exit [info script] \
            > $log 2>@1
    } message]
    set lines {}
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[string match "eco_swap: *" $line]} {
            puts $line
            lappend lines $line
        }
    }
    close $channel
    if {$status} {
        utl::error FLW 971 "eco_swap: the $step step failed, see $log"
    }
    return $lines
}

if {$::eco_step eq "top"} {
    if {![file exists $::eco_shift_sdc]} {
        utl::error FLW 972 "eco_swap: shift constraints $::eco_shift_sdc not found"
    }
    set start [clock seconds]
    file delete {*}[glob -nocomplain $::eco_dir/eco_swap_func.* $::eco_dir/eco_swap_shift_*]

    # ------------------------------------------------------------ functional mode
    set current $::eco_dir/eco_swap_func.odb
    set func_lines [eco_child func $::env(ECO_INPUT) $current]

    # ------------------------------------------------------------ shift mode
    # A database with new swaps is always timed again under the shift
    # constraints, so the last shift-mode figures are those of the output
    set rounds [eco_setting ECO_SHIFT_ROUNDS 3]
    for {set round 1} {1} {incr round} {
        set list $::eco_dir/eco_swap_shift_paths_$round.txt
        set shift_lines [eco_child shift-paths $current $list]
        set channel [open $list]
        set names [string trim [read $channel]]
        close $channel
        if {$names eq "" || $round > $rounds} {
            break
        }
        set next $::eco_dir/eco_swap_shift_$round.odb
        set lines [eco_child shift-swap $current $next $list]
        if {![llength [lsearch -all -regexp $lines {, [1-9][0-9]* cells moved up}]]} {
            break
        }
        set func_lines $lines
        set current $next
    }

    # ------------------------------------------------------------ result
    foreach line [concat $func_lines $shift_lines] {
        if {[regexp {^eco_swap: (func|shift) .*(setup WNS .* at FF.*)$} $line -> mode figures]} {
            set last($mode) $figures
        }
    }
    foreach mode {func shift} {
        puts [format "eco_swap: %-5s %-8s %s" $mode end $last($mode)]
    }
    file copy -force $current $::env(ECO_OUTPUT)
    puts "eco_swap: wrote $::env(ECO_OUTPUT) after [expr {[clock seconds] - $start}] s"
    exit
}

# ============================================================================
# Child sessions
# ============================================================================

# ---------------------------------------------------------------- load
set mode [expr {$::eco_step eq "shift-paths" ? "shift" : "func"}]
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_STEP_INPUT)
# Parasitics before constraints: the port budgets count from the mean clock
# arrival at the registers, which the constraints compute when they are
# read ('signoff help timing', port budgets). Read before the parasitics,
# that mean came from unannotated nets and picked another reference
# register, 8.2 ps earlier at SS than the one that sign-off picks on the
# same layout (run closure-2: +4.5 ps here against -3.7 ps in sign-off on
# the paths from axi_arready).
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::eco_shift_sdc : $::env(ECO_FUNC_SDC)}]
# Registers behind clock gates are timed only with scan_en released
if {$mode eq "shift"} {
    source [file join [file dirname [file normalize [info script]]] shift_view.tcl]
}
# A load that the constraints set after the parasitics is timed only once
# they are read again
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- threshold ladder
# The set-up's usable list and SLVT cap decide what a cell may become.
# Registers may move between the flavours of the set-up's
# instantiate-only list: up on hold paths, and down where a register drives
# a net over the slew limit. Clock gates and the clock path never move.
source $::env(ECO_CELLS_TCL)
set ::eco_usable [dict create]
foreach name [concat $setup_usable $setup_instantiate_only] {
    dict set ::eco_usable $name 1
}
set ::eco_pairs [dict create]

# Size, site, and pin and obstruction shapes on the routing and cut layers
# of a master. The threshold implant layers, which set the flavour, are
# left out, since no router reads them.
proc eco_boxes {boxes} {
    set shapes {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}
proc eco_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
        lappend shapes [list [$mterm getName] [$mterm getIoType] [eco_boxes $boxes]]
    }
    lappend shapes [eco_boxes [$master getObstructions]]
    return $shapes
}

# A swap that would change a pin or obstruction shape would break the
# routing, so such a pair is refused
proc eco_same_layout {old new} {
    set key "$old $new"
    if {![dict exists $::eco_pairs $key]} {
        set db [ord::get_db]
        dict set ::eco_pairs $key [expr {[eco_shapes [$db findMaster $old]] eq [eco_shapes [$db findMaster $new]]}]
        if {![dict get $::eco_pairs $key]} {
            puts "eco_swap: $old and $new differ in size, pins or obstructions, not swapped"
        }
    }
    return [dict get $::eco_pairs $key]
}

proc eco_neighbour {master_name ladder} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavour]} {
        return ""
    }
    if {![dict exists $ladder $flavour]} {
        return ""
    }
    set next ${base}_ASAP7_75t_[dict get $ladder $flavour]
    if {![dict exists $::eco_usable $next] || [[ord::get_db] findMaster $next] eq "NULL"
        || ![eco_same_layout $master_name $next]} {
        return ""
    }
    return $next
}
proc eco_pairs_line {} {
    set differ 0
    dict for {key same} $::eco_pairs {
        incr differ [expr {!$same}]
    }
    puts "eco_swap: [dict size $::eco_pairs] master pairs compared in size, pins and obstructions, $differ differ"
}
proc eco_faster {master_name} {
    return [eco_neighbour $master_name {R L L SL}]
}
proc eco_slower {master_name} {
    return [eco_neighbour $master_name {SL L L R}]
}

# Logic cells as the cell-list check counts them: taps, fillers and decaps
# aside
proc eco_share {block} {
    set logic 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
            || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
            continue
        }
        incr logic
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    return [list $slvt $logic]
}

proc eco_slacks {} {
    return [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min]]
}
proc eco_line {label} {
    lassign [eco_slacks] wns tns hold
    puts [format "eco_swap: %-8s setup WNS %s TNS %s, hold WNS %s (ps)" $label \
        [sta::format_time $wns 1] [sta::format_time $tns 1] [sta::format_time $hold 1]]
}

# Worst slack, total negative slack and failing endpoints at one corner
proc eco_endpoints {corner delay} {
    set count 0
    set total 0.0
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        incr count
        set total [expr {$total + [$path slack]}]
        if {$worst eq ""} {
            set worst [$path slack]
        }
    }
    if {$worst eq ""} {
        set worst [[lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0] slack]
    }
    return [list $worst $total $count]
}
proc eco_mode_line {label} {
    lassign [eco_endpoints slow max] wns tns
    lassign [eco_endpoints fast min] hold_wns hold_tns hold_count
    puts [format "eco_swap: %-5s %-8s setup WNS %s TNS %s at SS, hold WNS %s TNS %s at FF, %d endpoints (ps)" \
        $::mode $label [sta::format_time $wns 1] [sta::format_time $tns 1] \
        [sta::format_time $hold_wns 1] [sta::format_time $hold_tns 1] $hold_count]
}

# Pins of a path run from the endpoint back through the launching
# register into its clock path; the data part ends at that register
proc eco_data_cells {path} {
    set cells {}
    foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port]} {
            break
        }
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        if {[lindex $cells end] ne $db_inst} {
            lappend cells $db_inst
        }
        if {[$pin is_driver] && [[$db_inst getMaster] isSequential]} {
            break
        }
    }
    return $cells
}

# Instances on the failing hold paths at FF, by database name. Path
# objects die with the next path search, so only names leave this proc.
proc eco_hold_paths {} {
    set names [dict create]
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [eco_setting ECO_HOLD_TARGET 0]] {
        foreach db_inst [eco_data_cells $path] {
            dict set names [$db_inst getName] 1
        }
    }
    return [dict keys $names]
}

# Failing hold endpoints at FF with their data cells, for the log
proc eco_hold_left {} {
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set cells {}
        foreach db_inst [eco_data_cells $path] {
            lappend cells "[$db_inst getName] ([[$db_inst getMaster] getName])"
        }
        puts [format "  hold left %-5s %7s ps  %s  through %s" $::mode [sta::format_time [$path slack] 1] \
            [get_full_name [$path pin]] [join [lreverse $cells] ", "]]
    }
}

# Timing objects of database instances, by name
proc eco_sta_inst {db_inst} {
    if {![info exists ::eco_sta_insts]} {
        set ::eco_sta_insts [dict create]
        foreach inst [get_cells -hierarchical *] {
            set leaf [sta::sta_to_db_inst $inst]
            if {$leaf ne "NULL"} {
                dict set ::eco_sta_insts [$leaf getName] $inst
            }
        }
    }
    return [dict get $::eco_sta_insts [$db_inst getName]]
}

# Worst setup slack at SS over every path through a cell: for a register,
# the paths it launches and those it captures
proc eco_setup_through {db_inst} {
    set sequential [[$db_inst getMaster] isSequential]
    set worst 1e30
    foreach pin [get_pins -of_objects [eco_sta_inst $db_inst]] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set paths [find_timing_paths -through $pin -path_delay max -scenes slow -sort_by_slack]
        } elseif {$sequential && [$iterm isInputSignal]} {
            set paths [find_timing_paths -to $pin -path_delay max -scenes slow -sort_by_slack]
        } else {
            continue
        }
        foreach path $paths {
            set worst [expr {min($worst, [$path slack])}]
        }
    }
    return $worst
}

# One threshold up for the named cells where the setup margin allows. A
# cell that ends the round under the margin goes back, and a round that
# leaves setup worse than at its start is undone.
proc eco_hold_round {label names margin} {
    set block [ord::get_db_block]
    lassign [eco_endpoints slow max] wns_before tns_before
    set changed {}
    set held 0
    set highest 0
    set fixed 0
    foreach name $names {
        set db_inst [$block findInst $name]
        if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
            continue
        }
        set master [$db_inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            incr fixed
            continue
        }
        set next [eco_slower [$master getName]]
        if {$next eq ""} {
            incr highest
            continue
        }
        if {[eco_setup_through $db_inst] < $margin} {
            incr held
            continue
        }
        set old [$master getName]
        if {![replace_cell [eco_sta_inst $db_inst] $next]} {
            continue
        }
        lappend changed [list $db_inst $old]
    }
    if {![llength $changed]} {
        puts "eco_swap: $::mode $label, no cell on the failing hold paths can move up\
            ([llength $names] cells, $highest at the highest threshold, $fixed clock gates or macros,\
            $held held by setup)"
        return 0
    }

    set kept {}
    foreach item $changed {
        lassign $item db_inst old
        if {[eco_setup_through $db_inst] < $margin} {
            replace_cell [eco_sta_inst $db_inst] $old
            incr held
        } else {
            lappend kept $item
        }
    }
    lassign [eco_endpoints slow max] wns_after tns_after
    if {($wns_after < $wns_before && $wns_after < $margin) || $tns_after < $tns_before} {
        foreach item $kept {
            lassign $item db_inst old
            replace_cell [eco_sta_inst $db_inst] $old
        }
        puts "eco_swap: $::mode $label undone, setup fell to WNS [sta::format_time $wns_after 1]\
            TNS [sta::format_time $tns_after 1] ps"
        return -1
    }
    puts "eco_swap: $::mode $label, [llength $kept] cells moved up, $held held by setup"
    return [llength $kept]
}

# A hold swap slows every path through the cell at SS as well. It stays
# only where those paths keep 10 ps of setup slack, the flow's margin at
# global route, because the hold buffers that swaps cannot replace still
# need an incremental route, which moves wires beside the swapped cells.
set hold_setup_margin [sta::time_ui_sta [eco_setting ECO_HOLD_SETUP_MARGIN 10]]
set hold_rounds [eco_setting ECO_HOLD_ROUNDS 3]

# ============================================================================
# Shift mode: cells on the failing hold paths
# ============================================================================

if {$::eco_step eq "shift-paths"} {
    eco_mode_line [expr {[string match *_1.txt $::env(ECO_STEP_OUTPUT)] ? "start" : "swapped"}]
    eco_hold_left
    set channel [open $::env(ECO_STEP_OUTPUT) w]
    foreach name [eco_hold_paths] {
        set next [eco_slower [[[$block findInst $name] getMaster] getName]]
        if {$next ne ""} {
            puts $channel $name
        }
    }
    close $channel
    exit
}

# ============================================================================
# Shift mode: swaps timed under the functional constraints
# ============================================================================

if {$::eco_step eq "shift-swap"} {
    set channel [open $::env(ECO_STEP_LIST)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set round [regsub {.*_(\d+)\.txt$} $::env(ECO_STEP_LIST) {\1}]
    set mode shift
    eco_hold_round "round $round" $names $hold_setup_margin
    set mode func
    eco_mode_line "shift $round"
    eco_hold_left
    lassign [eco_share $block] slvt logic
    puts [format "eco_swap: SLVT %d of %d logic cells (%.2f%%)" $slvt $logic [expr {100.0 * $slvt / $logic}]]
    eco_pairs_line
    write_db $::env(ECO_STEP_OUTPUT)
    exit
}

# ============================================================================
# Functional mode: setup swaps, then hold swaps
# ============================================================================

eco_line start
eco_mode_line start
lassign [eco_share $block] slvt logic
set cap [expr {int($setup_slvt_max_share * $logic)}]
set setup_margin [sta::time_ui_sta [eco_setting ECO_SETUP_MARGIN 0]]
set rounds [eco_setting ECO_SWAP_ROUNDS 40]
set swapped 0
set undone 0

# ---------------------------------------------------------------- setup swaps
for {set round 1} {$round <= $rounds} {incr round} {
    lassign [eco_slacks] wns tns hold_before
    if {$wns >= $setup_margin} {
        break
    }
    set candidates [dict create]
    # find_timing_paths takes its slack limit in the SDC's unit (ps)
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                      -slack_max [sta::time_sta_ui $setup_margin] -sort_by_slack] {
        # Pins run from the endpoint back; the launching register ends the
        # data part, and the clock path behind it is left alone
        foreach pin [[$path path] pins] {
            if {![$pin is_driver]} {
                continue
            }
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq "" || [$pin is_top_level_port]} {
                break
            }
            set db_inst [sta::sta_to_db_inst $inst]
            set name [$db_inst getName]
            set master [$db_inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
                break
            }
            if {[dict exists $candidates $name] || [$db_inst isDoNotTouch]} {
                continue
            }
            set next [eco_faster [$master getName]]
            if {$next ne ""} {
                dict set candidates $name $next
            }
        }
    }
    if {[dict size $candidates] == 0} {
        puts "eco_swap: round $round, no cell left to swap on the failing paths"
        break
    }
    set changed {}
    dict for {name next} $candidates {
        if {[string match *_SL $next] && $slvt >= $cap} {
            continue
        }
        set db_inst [$block findInst $name]
        set old [[$db_inst getMaster] getName]
        if {![replace_cell [eco_sta_inst $db_inst] $next]} {
            continue
        }
        lappend changed [list $name $old]
        if {[string match *_SL $next]} {
            incr slvt
        }
    }
    if {![llength $changed]} {
        puts "eco_swap: round $round, the SLVT cap ($cap of $logic cells) stops the swaps"
        break
    }
    # A round that costs hold below its start and below zero is undone
    lassign [eco_slacks] wns_after tns_after hold_after
    if {$hold_after < 0 && $hold_after < $hold_before} {
        foreach item $changed {
            lassign $item name old
            set db_inst [$block findInst $name]
            if {[string match *_SL [[$db_inst getMaster] getName]]} {
                incr slvt -1
            }
            replace_cell [eco_sta_inst $db_inst] $old
        }
        incr undone [llength $changed]
        puts "eco_swap: round $round undone, hold fell to [sta::format_time $hold_after 1] ps"
        break
    }
    incr swapped [llength $changed]
    eco_line "round $round"
}

# ---------------------------------------------------------------- slew swaps
# Extraction reads some long nets slower than the estimates that the
# repairs worked on. The driver of each pin over the slew limit moves one
# threshold down, which strengthens it on the same footprint. An output
# port counts with the load that the constraints give it. A register
# moves too: a scan flop has no stronger cell of its footprint, and the
# repairs before routing may have hung a hold buffer far from it. The limit is
# tightened by ECO_SLEW_MARGIN percent in this session only; the swap
# extraction is the one that sign-off reads, so a small margin serves.
proc eco_slew_pins {} {
    set report [sta::with_output_to_variable text {
        report_check_types -max_slew -violators
    }]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
proc eco_driver {block pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        # An output port: the net of its block terminal
        set bterm [$block findBTerm $pin_name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            return ""
        }
        set net [get_nets -quiet [[$bterm getNet] getName]]
    }
    if {$net eq ""} {
        return ""
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [$driver instance]
        if {$inst ne "NULL" && $inst ne ""} {
            # By the timer's own map: the database keeps the brackets of a
            # register's name escaped, so a look-up by the timer's name
            # misses every bit of a bus
            return [sta::sta_to_db_inst $inst]
        }
    }
    return ""
}

set slew_margin [eco_setting ECO_SLEW_MARGIN 2]
set slew_limit [sta::time_ui_sta [expr {[eco_setting ECO_SLEW_LIMIT 320] * (100.0 - $slew_margin) / 100.0}]]
set_max_transition [sta::time_sta_ui $slew_limit] [current_design]
set slew_swapped 0
set slew_start [llength [eco_slew_pins]]
for {set round 1} {$round <= 3} {incr round} {
    set pins [eco_slew_pins]
    if {![llength $pins]} {
        break
    }
    lassign [eco_slacks] wns_before tns_before hold_before
    set changed {}
    foreach pin $pins {
        set db_inst [eco_driver $block $pin]
        if {$db_inst eq "" || $db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
            continue
        }
        set master [$db_inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set name [$db_inst getName]
        if {[lsearch -exact -index 0 $changed $name] >= 0} {
            continue
        }
        set next [eco_faster [$master getName]]
        if {$next eq "" || ([string match *_SL $next] && $slvt >= $cap)} {
            continue
        }
        if {![replace_cell [eco_sta_inst $db_inst] $next]} {
            continue
        }
        lappend changed [list $name [$master getName]]
        if {[string match *_SL $next]} {
            incr slvt
        }
    }
    if {![llength $changed]} {
        break
    }
    # A round that costs setup or hold below zero and below its start is undone
    lassign [eco_slacks] wns_after tns_after hold_after
    if {($hold_after < 0 && $hold_after < $hold_before) || ($wns_after < 0 && $wns_after < $wns_before)} {
        foreach item $changed {
            lassign $item name old
            set db_inst [$block findInst $name]
            if {[string match *_SL [[$db_inst getMaster] getName]]} {
                incr slvt -1
            }
            replace_cell [eco_sta_inst $db_inst] $old
        }
        incr undone [llength $changed]
        puts "eco_swap: slew round $round undone, setup [sta::format_time $wns_after 1] ps, hold [sta::format_time $hold_after 1] ps"
        break
    }
    incr slew_swapped [llength $changed]
    puts "eco_swap: slew round $round, [llength $changed] drivers swapped"
}
set slew_left [eco_slew_pins]
puts [format "eco_swap: slew over %s ps: %d pins at start, %d left after %d swaps" \
    [sta::format_time $slew_limit 1] $slew_start [llength $slew_left] $slew_swapped]
foreach pin [lrange $slew_left 0 19] {
    set db_inst [eco_driver $block $pin]
    set driver [expr {$db_inst eq "" || $db_inst eq "NULL" ? "none" : "[$db_inst getName] ([[$db_inst getMaster] getName])"}]
    puts "eco_swap: slew left at $pin, driver $driver"
}
incr swapped $slew_swapped

lassign [eco_share $block] slvt logic
puts [format "eco_swap: %d cells swapped, %d undone; SLVT %d of %d logic cells (%.2f%%, cap %.0f%%)" \
    $swapped $undone $slvt $logic [expr {100.0 * $slvt / $logic}] [expr {100 * $setup_slvt_max_share}]]
eco_line setup

# ---------------------------------------------------------------- hold swaps
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set names [eco_hold_paths]
    if {![llength $names] || [eco_hold_round "round $round" $names $hold_setup_margin] <= 0} {
        break
    }
}

# ---------------------------------------------------------------- launch clock swaps
# A failing hold path whose data cells are all at the highest threshold
# (closure-2: a flop, a NAND2 and an OA21 in RVT into an SRAM address pin)
# can still be mended without routing by launching it later: the tree
# buffer that drives the launching register's clock pin moves one
# threshold up within the set-up's clock-tree buffer list, on the same
# footprint. That delays every register on the leaf, so the swap stays
# only where setup at SS keeps its start or the margin and hold at FF gets
# no worse anywhere; otherwise it is undone.
proc eco_launch_leaf {path} {
    set launch [lindex [eco_data_cells $path] end]
    if {$launch eq "" || ![[$launch getMaster] isSequential]} {
        return ""
    }
    foreach iterm [$launch getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        return [$driver getInst]
    }
    return ""
}
set tree_buffers [dict create]
foreach flavour [array names setup_cts_buffers] {
    foreach name $setup_cts_buffers($flavour) {
        dict set tree_buffers $name 1
    }
}
set clock_swaps 0
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set leaves [dict create]
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set leaf [eco_launch_leaf $path]
        if {$leaf ne "" && [dict exists $tree_buffers [[$leaf getMaster] getName]]} {
            dict set leaves [$leaf getName] $leaf
        }
    }
    if {![dict size $leaves]} {
        break
    }
    lassign [eco_endpoints slow max] wns_before tns_before
    lassign [eco_endpoints fast min] hold_before hold_tns_before
    set changed {}
    dict for {name leaf} $leaves {
        set old [[$leaf getMaster] getName]
        set next [eco_neighbour $old {SL L L R}]
        if {$next eq "" || ![dict exists $tree_buffers $next] || [$leaf isDoNotTouch]} {
            continue
        }
        if {[replace_cell [eco_sta_inst $leaf] $next]} {
            lappend changed [list $leaf $old]
        }
    }
    if {![llength $changed]} {
        puts "eco_swap: launch clock round $round, no leaf buffer can move up ([dict size $leaves] leaves)"
        break
    }
    lassign [eco_endpoints slow max] wns_after tns_after
    lassign [eco_endpoints fast min] hold_after hold_tns_after
    if {($wns_after < $wns_before && $wns_after < $setup_margin) || $tns_after < $tns_before
        || $hold_tns_after < $hold_tns_before} {
        foreach item $changed {
            lassign $item leaf old
            replace_cell [eco_sta_inst $leaf] $old
        }
        puts "eco_swap: launch clock round $round undone: setup WNS [sta::format_time $wns_after 1]\
            TNS [sta::format_time $tns_after 1], hold TNS [sta::format_time $hold_tns_after 1] ps"
        break
    }
    incr clock_swaps [llength $changed]
    foreach item $changed {
        lassign $item leaf old
        puts "eco_swap: launch clock round $round, [$leaf getName] $old to [[$leaf getMaster] getName]"
    }
}
puts "eco_swap: $clock_swaps launch clock buffers moved up"

eco_mode_line swapped
eco_hold_left
lassign [eco_share $block] slvt logic
puts [format "eco_swap: SLVT %d of %d logic cells (%.2f%%)" $slvt $logic [expr {100.0 * $slvt / $logic}]]
eco_pairs_line
write_db $::env(ECO_STEP_OUTPUT)
