# ----------------------------------------------------------------------------
# ir_diagnostic.tcl  Static IR drop at given macro powers
# ----------------------------------------------------------------------------

# Report for grid trials: each rail's worst node, no verdict. Sign-off's ir
# group judges the layout. It stops with an error on a missing or unparsed
# input.
source [file join [file dirname [info script]] .. checks report.tcl]

set odb     [input_file CHECK_ODB]
set sdc     [input_file CHECK_SDC]
set libs    [input_file CHECK_LIBS]
set sources [input_file CHECK_SOURCES]
set supply_v [expr {[info exists ::env(CHECK_SUPPLY_V)] ? $::env(CHECK_SUPPLY_V) : ""}]
if {![string is double -strict $supply_v] || $supply_v <= 0} {
    item inputs 0 "CHECK_SUPPLY_V is '$supply_v', not a voltage"
    finish
}

# ============================================================================
# Feed points
# ============================================================================

# Lines of the form  sources.NET = [ ["LAYER", x, y], ... ]  in um. Any
# other non-blank line inside a list fails the check.
set feeds [dict create]
set handle [open $sources]
set current ""
foreach line [split [read $handle] "\n"] {
    set text [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^sources\.(\w+)\s*=\s*\[$} $text -> net]} {
        set current $net
        dict set feeds $net {}
    } elseif {$current ne "" && $text eq "\]"} {
        set current ""
    } elseif {$current ne "" && [regexp {^\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\],?$} $text -> layer x y]} {
        dict lappend feeds $current [list $layer $x $y]
    } elseif {$current ne "" && $text ne ""} {
        item sources 0 "unparsed line in [file tail $sources]: $text"
        finish
    }
}
close $handle
foreach net {VDD VSS} {
    if {![dict exists $feeds $net] || [llength [dict get $feeds $net]] == 0} {
        item sources 0 "no feed point for $net in [file tail $sources]"
        finish
    }
}

# ============================================================================
# Load
# ============================================================================

foreach lib $libs {
    read_liberty $lib
}
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [input_file CHECK_SPEF]
    set parasitics "SPEF [file tail $::env(CHECK_SPEF)]"
} else {
    set parasitics "no parasitics"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Power
# ============================================================================

# Cells take OpenSTA's power at its default activity. Each macro takes the
# power that the specification assumes for its size, in place of the
# Liberty's own (the kit's SRAM models give every size the same clock
# energy).
set macro_mw [dict create]
foreach pair [expr {[info exists ::env(CHECK_MACRO_MW)] ? $::env(CHECK_MACRO_MW) : ""}] {
    if {![regexp {^(\w+)=([0-9.]+)$} $pair -> master mw]} {
        item inputs 0 "CHECK_MACRO_MW entry '$pair' is not master=mW"
        finish
    }
    dict set macro_mw $master $mw
}
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![dict exists $macro_mw $master]} {
        item macro_power 0 "no power given for macro [$inst getName] ($master)"
        finish
    }
    set watts [expr {[dict get $macro_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_total [expr {$macro_total + $watts}]
}
report_power
puts [format "ir_diagnostic: macros %.2f mW in all, cells at OpenSTA's default activity, %s" \
    [expr {$macro_total * 1e3}] $parasitics]

# ============================================================================
# Feed points as the nets' only pins
# ============================================================================

# The solver feeds a net over every pin, and the grid's pins cover whole M9
# straps. They become plain wires where no wire lies already, and each feed
# point becomes a pin the width of the strap that it lies on.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        item grid/$net_name 0 "no net $net_name"
        finish
    }
    set_pdnsim_net_voltage -net $net_name -voltage [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply_v}]
    set shapes [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    set ports [$net getBTerms]
    foreach port $ports {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {![dict exists $shapes $key]} {
                    odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                }
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex $ports 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net ${net_name}_feed]
    }
    set placed 0
    foreach feed [dict get $feeds $net_name] {
        lassign $feed layer_name x y
        set layer [$tech findLayer $layer_name]
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set strap ""
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer
                    && [$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
                    set strap $box
                }
            }
        }
        if {$strap eq ""} {
            item sources/$net_name 0 "feed point ($x, $y) on $layer_name lies on no wire of $net_name"
            finish
        }
        set half [expr {min([$strap xMax] - [$strap xMin], [$strap yMax] - [$strap yMin]) / 2}]
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $layer [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
        $pin setPlacementStatus FIRM
        incr placed
    }
    puts "ir_diagnostic: $net_name fed at $placed points"
}

# ============================================================================
# Analysis
# ============================================================================

set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "."}]
file mkdir $work
set reported 0
foreach net_name {VDD VSS} {
    set voltage_file [file join $work $net_name.voltage.csv]
    file delete $voltage_file
    analyze_power_grid -net $net_name -voltage_file $voltage_file
    if {![file readable $voltage_file]} {
        item drop/$net_name 0 "the solver wrote no voltage file"
        continue
    }
    set handle [open $voltage_file]
    gets $handle header
    set worst ""
    set nodes 0
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set volts [string trim [lindex $fields end]]
        if {![string is double -strict $volts]} {
            item drop/$net_name 0 "unparsed line in [file tail $voltage_file]: $line"
            set worst ""
            break
        }
        set drop [expr {$net_name eq "VSS" ? $volts : $supply_v - $volts}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
        }
        incr nodes
    }
    close $handle
    if {$worst eq ""} {
        if {$nodes == 0} {
            item drop/$net_name 0 "no node in [file tail $voltage_file]"
        }
        continue
    }
    lassign $worst drop where x y
    set pct [expr {100.0 * $drop / $supply_v}]
    puts [format "ir_diagnostic: %s worst drop %.2f%% (%.1f mV) at %s (%s, %s) over %d nodes" \
        $net_name $pct [expr {$drop * 1e3}] $where [string trim $x] [string trim $y] $nodes]
    incr reported
}
# A rail without a figure is an error
if {$::check_failures || $reported != 2} {
    puts "ir_diagnostic: ERROR, [expr {2 - $reported}] rail(s) without a figure"
    exit 1
}
puts "ir_diagnostic: done (report only)"
exit 0
