# ----------------------------------------------------------------------------
# correlation.tcl  Wire capacitance and setup slack against extraction
# ----------------------------------------------------------------------------

# openroad -no_init -exit correlation.tcl at the slow corner, with
#   CHECK_MEASURE   wire_cap: global-route estimate against CHECK_SPEF on the
#                   nets of CHECK_ODB (a database that keeps its route guides)
#                   setup_slack: worst setup slack of CHECK_ODB, from CHECK_SPEF
#                   if given, else from the placement estimate
#   CHECK_LIBS, CHECK_SDC, CHECK_LAYER_RC
source [file join [file dirname [info script]] report.tcl]

set measure [expr {[info exists ::env(CHECK_MEASURE)] ? $::env(CHECK_MEASURE) : ""}]
if {$measure ni {wire_cap setup_slack}} {
    item inputs 0 "CHECK_MEASURE is '$measure', not wire_cap or setup_slack"
    finish
}
set odb      [input_file CHECK_ODB]
set libs     [input_file CHECK_LIBS]
set sdc      [input_file CHECK_SDC]
set layer_rc [input_file CHECK_LAYER_RC]
if {$measure eq "wire_cap" || ([info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "")} {
    set spef [input_file CHECK_SPEF]
}

set min_length  20.0
set cap_margin   0.10

foreach lib $libs {
    read_liberty $lib
}
read_db $odb
set ::clock_tree_built 1
source $layer_rc

# ============================================================================
# Setup slack
# ============================================================================

# Parasitics before the constraints: the port budgets count from the mean
# clock arrival at the registers, which the constraints compute when they
# are read ('signoff help timing', port budgets); the SPEF is read again
# after them for the loads that they set
if {$measure eq "setup_slack"} {
    if {[info exists spef]} {
        read_spef $spef
        read_sdc $sdc
        read_spef $spef
        set source "SPEF [file tail $spef]"
    } else {
        estimate_parasitics -placement
        read_sdc $sdc
        estimate_parasitics -placement
        set source "placement estimate"
    }
    set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        item setup_slack 0 "no setup slack found on [file tail $odb] ($slack)"
        finish
    }
    puts [format "FIGURE setup_slack_ps %.2f" $slack]
    puts "DATABASE [file tail $odb]"
    item setup_slack 1 [format "worst setup slack %.2f ps on %s with %s" $slack [file tail $odb] $source]
    finish
}

# ============================================================================
# Wire capacitance
# ============================================================================

read_sdc $sdc

# Nets are selected by the half perimeter of their pins, which the routed
# length can only exceed
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set selected {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set half_perimeter [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$half_perimeter > $min_length} {
        lappend selected [$net getName]
    }
}

proc wire_caps {names} {
    set scene [sta::cmd_scene]
    set caps [dict create]
    foreach name $names {
        set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
        if {$net ne ""} {
            dict set caps $name [expr {1e15 * [$net wire_capacitance $scene max]}]
        }
    }
    return $caps
}

if {[catch {estimate_parasitics -global_routing} message]} {
    item wire_cap 0 "no global-route estimate on [file tail $odb]: $message"
    finish
}
set estimated [wire_caps $selected]

read_spef $spef
set extracted [wire_caps $selected]

set ratios {}
set estimated_values {}
set extracted_values {}
dict for {name cap} $extracted {
    if {$cap > 0 && [dict exists $estimated $name]} {
        lappend ratios [expr {[dict get $estimated $name] / $cap}]
        lappend estimated_values [dict get $estimated $name]
        lappend extracted_values $cap
    }
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

if {[llength $ratios] == 0} {
    item wire_cap 0 "no net over $min_length um has both an estimate and an extracted capacitance ([llength $selected] selected)"
    finish
}
set ratio [median $ratios]
puts [format "FIGURE wire_cap_ratio %.4f" $ratio]
item wire_cap [expr {abs($ratio - 1.0) <= $cap_margin}] \
    [format "median global-route to extracted ratio %.3f over %d nets over %.0f um (medians %.2f and %.2f fF), limit 1 +/- %.2f" \
        $ratio [llength $ratios] $min_length [median $estimated_values] [median $extracted_values] $cap_margin]

finish
