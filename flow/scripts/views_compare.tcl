# ----------------------------------------------------------------------------
# views_compare.tcl  Liberty model against the block's own timing
# ----------------------------------------------------------------------------

# sta views_compare.tcl, once with COMPARE_SIDE=block on the netlist and its
# SPEF, then with COMPARE_SIDE=model on the Liberty model of the same corner.
foreach variable {COMPARE_SIDE COMPARE_CORNER COMPARE_DIR COMPARE_INPUTS COMPARE_OUTPUTS COMPARE_PERIOD} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "compare: FAIL $variable is not set"
        exit 1
    }
}
set side    $::env(COMPARE_SIDE)
set corner  $::env(COMPARE_CORNER)
set period  $::env(COMPARE_PERIOD)
set results [file join $::env(COMPARE_DIR) compare_${corner}_$side.txt]

# Clock-to-output is the latest arrival at the output against an output
# delay of 0, setup the input's requirement against an input delay of 0,
# both from the ideal edge at the clk port, without uncertainty. Paths from
# clk only, because rst_n reaches the valid and ready outputs directly.
proc measure {condition} {
    global period
    set lines {}
    set_clock_uncertainty 0 [get_clocks clk]
    foreach port $::env(COMPARE_OUTPUTS) {
        unset_output_delay [get_ports $port]
        set_output_delay 0 -clock clk [get_ports $port]
        set path [lindex [find_timing_paths -from [get_clocks clk] -to [get_ports $port] -path_delay max] 0]
        if {$path eq ""} {
            puts "compare: FAIL no path to $port"
            exit 1
        }
        lappend lines [format "%s %s clock_to_output %.1f" $condition $port [expr {$period - [get_property $path slack]}]]
    }
    foreach port $::env(COMPARE_INPUTS) {
        unset_input_delay [get_ports $port]
        set_input_delay 0 -clock clk [get_ports $port]
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
        if {$path eq ""} {
            puts "compare: FAIL no path from $port"
            exit 1
        }
        lappend lines [format "%s %s setup %.1f" $condition $port [expr {$period - [get_property $path slack]}]]
    }
    return $lines
}

foreach library $::env(COMPARE_LIBS) {
    read_liberty $library
}

if {$side eq "block"} {
    # ------------------------------------------------------------ block
    read_verilog $::env(COMPARE_NETLIST)
    link_design ulmac
    set ::clock_tree_built 1
    # Parasitics before the constraints, whose port budgets take their
    # reference register from the mean clock arrival, and again after them
    # for the loads that they set
    read_spef $::env(COMPARE_SPEF)
    read_sdc $::env(COMPARE_SDC)
    read_spef $::env(COMPARE_SPEF)
    report_parasitic_annotation

    # As the model is built: no derate and no driving cell
    unset_timing_derate
    set lines [measure model_conditions]

    # As signed off: 5% OCV, 10% on the SRAMs, a BUFx4 at every input
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    lappend lines {*}[measure signed_off]
} else {
    # ------------------------------------------------------------ model
    # A wrapper with the block's ports around one instance of the model
    set netlist [open $::env(COMPARE_NETLIST) r]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;} $line -> direction range name]} {
            lappend declarations "    $direction $range $name;"
            lappend names $name
        } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line] && [llength $names]} {
            break
        }
    }
    close $netlist
    set wrapper [file join $::env(COMPARE_DIR) compare_wrapper.v]
    set stream [open $wrapper w]
    puts $stream "module ulmac_model_top ([join $names {, }]);"
    puts $stream [join $declarations "\n"]
    set connections {}
    foreach name $names {
        lappend connections ".$name\($name\)"
    }
    puts $stream "    ulmac u_model ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream

    read_liberty $::env(COMPARE_MODEL)
    read_verilog $wrapper
    link_design ulmac_model_top
    # The model's arcs hold the block's insertion delay, which OpenSTA takes
    # off again under an ideal clock, so the clock is propagated as the
    # parent's will be once its tree is built.
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [all_clocks]
    set_load 10 [all_outputs]
    set lines [measure model]
}

set stream [open $results w]
puts $stream [join $lines "\n"]
close $stream
foreach line $lines {
    puts "compare: $corner $side $line"
}

# ---------------------------------------------------------------- difference
if {$side eq "model"} {
    set block [file join $::env(COMPARE_DIR) compare_${corner}_block.txt]
    if {![file exists $block]} {
        puts "compare: FAIL $block is missing"
        exit 1
    }
    set stream [open $block r]
    set own [dict create]
    foreach line [split [string trim [read $stream]] "\n"] {
        lassign $line condition port quantity value
        dict set own $condition $port $quantity $value
    }
    close $stream
    foreach line $lines {
        lassign $line condition port quantity value
        set flat   [dict get $own model_conditions $port $quantity]
        set signed [dict get $own signed_off $port $quantity]
        puts [format "compare: %-7s %-22s %-15s model %7.1f  block %7.1f  difference %+6.1f  signed-off conditions %7.1f" \
            $corner $port $quantity $value $flat [expr {$value - $flat}] $signed]
    }
}
