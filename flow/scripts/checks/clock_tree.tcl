# ----------------------------------------------------------------------------
# clock_tree.tcl  Insertion delay, skew, port registers and clock slew
# ----------------------------------------------------------------------------

# openroad -no_init -exit clock_tree.tcl, one corner per session, with
#   CHECK_ODB, CHECK_SDC, CHECK_LIBS (that corner's Liberty, macros included),
#   CHECK_CORNER (slow, fast or typical), and either CHECK_SPEF or CHECK_LAYER_RC
#   (placement estimate, or with CHECK_ESTIMATE=global_routing the stored route)
source [file join [file dirname [info script]] report.tcl]

set odb    [input_file CHECK_ODB]
set sdc    [input_file CHECK_SDC]
set libs   [input_file CHECK_LIBS]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {$corner ni {slow fast typical}} {
    item inputs 0 "CHECK_CORNER is '$corner', not slow, fast or typical"
    finish
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef [input_file CHECK_SPEF]
} else {
    set layer_rc [input_file CHECK_LAYER_RC]
}

# ============================================================================
# Limits (ps)
# ============================================================================

set clock              clk
set insertion_limit    350.0
set skew_limit          80.0
set port_spread_limit   45.0
set typical_slew_limit  60.0

# Ports with no functional path of the core clock: clocks, resets, the APB
# port, and the scan controls that the functional mode holds
set other_ports {clk pclk rst_n presetn apb_* scan_* test_mode}

# ============================================================================
# Clock-path slew limit of the SDC
# ============================================================================

# Read from the file itself, since OpenSTA reports no clock-path limit. A
# set_max_transition -clock_path line that cannot be read fails the check.
set sdc_slew_limit ""
set handle [open $sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match "*-clock_path*" $line]} {
        continue
    }
    if {[regexp {get_clocks\s+\{?\s*([^\s\}\]]+)} $line -> target] && ![string match $target $clock]} {
        continue
    }
    if {[regexp {^\s*set_max_transition((?:\s+-(?:clock_path|rise|fall))*)\s+([0-9.]+)((?:\s+-(?:clock_path|rise|fall))*)\s+\[\s*(?:all_clocks|get_clocks\s+\S+)\s*\]\s*(?:;?\s*#.*)?$} \
            $line -> before value after]} {
        set sdc_slew_limit [expr {$sdc_slew_limit eq "" ? $value : min($sdc_slew_limit, $value)}]
    } else {
        item sdc/slew_limit 0 "unparsed line: [string trim $line]"
    }
}

# ============================================================================
# Load
# ============================================================================

foreach lib $libs {
    read_liberty $lib
}
read_db $odb

# The SDC sets propagated clocks and the budgets' reference pins once the
# tree is built
set ::clock_tree_built 1
if {[info exists spef]} {
    # Parasitics before the constraints as in sign-off: the port budgets'
    # reference register comes from the mean clock arrival when the
    # constraints are read
    read_spef $spef
}
read_sdc $sdc

if {[info exists spef]} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} elseif {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "global_routing"} {
    # Trials at global route read the routes stored in the database
    source $layer_rc
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
} else {
    source $layer_rc
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set clock_object [get_clocks -quiet $clock]
if {$clock_object eq "" || ![get_property $clock_object is_propagated]} {
    item clock/propagated 0 "$clock is not defined or not propagated after reading [file tail $sdc]"
    finish
}

# ============================================================================
# Sinks
# ============================================================================

# Register and macro clock pins of the core clock (OpenSTA lists the macros
# among the registers). OpenSTA also lists the
# APB registers under clk, through the test clock mux, so every pin that
# pclk reaches is left out. Clock gates pass the clock on and are no sinks.
set apb_pins [dict create]
foreach pin [all_registers -clock pclk -clock_pins] {
    dict set apb_pins [get_full_name $pin] 1
}

set sinks [dict create]
set macro_sinks 0
foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $apb_pins $name] || [string match ICG* $cell]} {
        continue
    }
    dict set sinks $name $pin
}

# Arrival of the rising edge: late for insertion, the midpoint of early and
# late (the nominal, without OCV derates) for skew and spread
set late   [dict create]
set middle [dict create]
set unreached {}
dict for {name pin} $sinks {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6} {
        lappend unreached $name
        continue
    }
    dict set late $name $max
    dict set middle $name [expr {($max + $min) / 2.0}]
    if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr macro_sinks
    }
}

item clock/sinks/$corner [expr {[dict size $middle] > 0 && $macro_sinks > 0 && [llength $unreached] == 0}] \
    "[dict size $middle] clock pins of $clock ($macro_sinks macros) with $parasitics; [llength $unreached] without an arrival [lrange $unreached 0 4]"
if {[dict size $middle] == 0} {
    finish
}

proc extreme {values which} {
    set best ""
    dict for {name value} $values {
        if {$best eq "" || ($which eq "max" ? $value > [lindex $best 1] : $value < [lindex $best 1])} {
            set best [list $name $value]
        }
    }
    return $best
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

lassign [extreme $late max] latest_pin insertion
item clock/insertion/$corner [expr {$insertion <= $insertion_limit}] \
    [format "%.1f ps at %s (late), limit %.0f ps" $insertion $latest_pin $insertion_limit]

lassign [extreme $middle max] latest_pin latest
lassign [extreme $middle min] earliest_pin earliest
set skew [expr {$latest - $earliest}]
item clock/skew/$corner [expr {$skew <= $skew_limit}] \
    [format "%.1f ps, from %.1f at %s to %.1f at %s, limit %.0f ps" \
        $skew $earliest $earliest_pin $latest $latest_pin $skew_limit]

# ============================================================================
# Port registers
# ============================================================================

# Mean over the registers, as the port budgets count it; macros are left out
set total 0.0
set count 0
dict for {name value} $middle {
    if {![string match fakeram_* [get_property [get_cells -of_objects [dict get $sinks $name]] ref_name]]} {
        set total [expr {$total + $value}]
        incr count
    }
}
set mean [expr {$total / $count}]

set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $other_ports {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {!$skip} {
        lappend ports $port
    }
}

# Walk the database from each port through combinational cells to the
# first registers. OpenSTA's get_fanin crashed on an output port here, and
# its get_nets takes no port.
# Names are compared without the escapes that the database keeps.
set registers [dict create]
foreach cell [concat [all_registers -cells] [get_cells -quiet -filter "ref_name =~ ICG*" *]] {
    dict set registers [string map {\\ ""} [get_full_name $cell]] 1
}
set clock_pin_of [dict create]
dict for {name value} $middle {
    dict set clock_pin_of [string map {\\ ""} [file dirname $name]] $name
}

set block [ord::get_db_block]
set port_registers [dict create]
foreach port $ports {
    set bterm [$block findBTerm [get_full_name $port]]
    set forward [expr {[get_property $port direction] eq "input"}]
    set visited [dict create]
    set pending [expr {$bterm ne "NULL" && [$bterm getNet] ne "NULL" ? [list [$bterm getNet]] : {}}]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [string map {\\ ""} [$inst getName]]
            if {[dict exists $registers $name]} {
                set pin_name "$name/[[$iterm getMTerm] getName]"
                if {[dict exists $clock_pin_of $name] && [string map {\\ ""} [dict get $clock_pin_of $name]] ne $pin_name} {
                    set clock_pin [dict get $clock_pin_of $name]
                    dict set port_registers $clock_pin [expr {[dict get $middle $clock_pin] - $mean}]
                }
                continue
            }
            foreach next [$inst getITerms] {
                if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
                    lappend pending [$next getNet]
                }
            }
        }
    }
}

if {[dict size $port_registers] == 0} {
    item clock/port_registers/$corner 0 "no register found on a port path of [llength $ports] ports"
} else {
    lassign [extreme $port_registers max] late_pin late_offset
    lassign [extreme $port_registers min] early_pin early_offset
    set spread [expr {max($late_offset, -$early_offset)}]
    item clock/port_registers/$corner [expr {$spread <= $port_spread_limit}] \
        [format "%d registers on paths of %d ports within %.1f ps of the mean %.1f ps of %d registers (%+.1f at %s, %+.1f at %s), limit %.0f ps" \
            [dict size $port_registers] [llength $ports] $spread $mean $count \
            $early_offset $early_pin $late_offset $late_pin $port_spread_limit]
}

# ============================================================================
# Clock-pin slew
# ============================================================================

# Every pin of the tree: the port, buffer, gate and mux pins and the clock
# pins of registers and macros
set slew_limit $sdc_slew_limit
if {$corner eq "typical"} {
    set slew_limit [expr {$slew_limit eq "" ? $typical_slew_limit : min($slew_limit, $typical_slew_limit)}]
}

set tree_pins [get_fanout -from [get_ports $clock] -flat]
set worst_slew 0.0
set worst_pin ""
set over 0
set sinks_over 0
set unread {}
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        lappend unread [get_full_name $pin]
        continue
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
        incr over
        if {[dict exists $sinks [get_full_name $pin]]} {
            incr sinks_over
        }
    }
}

set figures [format "worst %.1f ps at %s over %d clock-tree pins" $worst_slew $worst_pin [llength $tree_pins]]
if {[llength $tree_pins] == 0 || [llength $unread]} {
    item clock/slew/$corner 0 "$figures; [llength $unread] pins without a slew [lrange $unread 0 4]"
} elseif {$slew_limit eq ""} {
    puts "N/A clock/slew/$corner: $figures; the SDC sets no clock-path max transition"
} else {
    item clock/slew/$corner [expr {$over == 0}] [format "%s, %d over the limit of %.0f ps (%d register or macro clock pins)" $figures $over $slew_limit $sinks_over]
}

finish
