# ----------------------------------------------------------------------------
# pre_global_place.tcl  The core reset synchronizer at the centre of the core
# ----------------------------------------------------------------------------

# Sourced before global placement. The synchronized core reset reaches
# about 12,000 pins across the whole core, every clock-gate enable among
# them (design review DR-05). On run crossing-1 the placer put the
# synchronizer and the gate after it at the west edge, by the test-mode
# port, 150 um from the inverter that drives most of those pins, and the
# timing-driven placement built the reset's buffer tree from there: ten
# buffers from the synchronizer to a clock-gate enable, setup -54.3 ps at
# sign-off.
#
# The two synchronizer stages and the gate that their output feeds are put
# side by side on the free row nearest the core's centre and held there
# (FIRM) through global placement, so the buffer tree grows from the
# centre. post_global_place.tcl releases them to PLACED before
# legalization and resizing.

set block [ord::get_db_block]
set stages {}
foreach inst [$block getInsts] {
    if {[string match u_core_reset_sync.stage* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
        lappend stages $inst
    }
}
if {[llength $stages] != 2} {
    utl::error FLW 921 "pre_global_place: found [llength $stages] core reset synchronizer stages, expected 2"
}
set stages [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stages]

# The gate on the second stage's output, its only load
set last [lindex $stages end]
set gate ""
foreach iterm [$last getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getInst]
            }
        }
        if {[llength $loads] == 1} {
            set gate [lindex $loads 0]
        }
    }
}
set cells $stages
if {$gate ne ""} {
    lappend cells $gate
}

set width 0
foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {round(4.0 * $dbu)}]

# Macro outlines with a margin
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
proc pre_global_place_free {blocked x0 y0 x1 y1} {
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

set core [$block getCoreArea]
set cx [expr {([$core xMin] + [$core xMax]) / 2}]
set cy [expr {([$core yMin] + [$core yMax]) / 2}]
set best ""
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set step [$site getWidth]
    set height [$site getHeight]
    set ry [[$row getBBox] yMin]
    set origin [$box xMin]
    if {$best ne "" && abs($ry + $height / 2 - $cy) >= [lindex $best 0]} {
        continue
    }
    # Candidates along the row, out from the centre, on the site grid
    for {set offset 0} {$offset < ([$box xMax] - [$box xMin]) / 2} {incr offset $step} {
        foreach sign {1 -1} {
            set x [expr {$origin + (($cx - $origin + $sign * $offset - $width / 2) / $step) * $step}]
            if {$x < [$box xMin] || $x + $width > [$box xMax]} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $cx) + abs($ry + $height / 2 - $cy)}]
            if {$best ne "" && $cost >= [lindex $best 0]} {
                continue
            }
            if {[pre_global_place_free $blocked $x $ry [expr {$x + $width}] [expr {$ry + $height}]]} {
                set best [list $cost $x $ry [$row getOrient]]
            }
        }
        if {$best ne "" && $offset > [lindex $best 0]} {
            break
        }
    }
}
if {$best eq ""} {
    utl::error FLW 922 "pre_global_place: no free row near the core's centre"
}
lassign $best cost x y orient
foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
}
puts [format "pre_global_place: %s held at (%.3f, %.3f) um, %.3f um from the core's centre" \
    [join [lmap inst $cells {$inst getName}] ", "] [expr {[lindex $best 1] / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$cost / double($dbu)}]]
set ::pre_global_place_held $cells
