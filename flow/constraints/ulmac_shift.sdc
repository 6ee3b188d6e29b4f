# ----------------------------------------------------------------------------
# ulmac_shift.sdc  Scan-shift constraints (ps, fF)
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# One shift clock: the test clock mux feeds the APB domain from clk
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode selects clk at the test clock mux, bypasses the reset
# synchronizers from the ports and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive through the shift
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical-only, so their delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Every port gets 40% of the shift period, counted from the mean clock
# arrival at the port registers. pclk carries no clock in this mode.
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival clk]
set shift_budget  [expr {0.4 * [get_property [get_clocks clk] period]}]
set shift_inputs  [all_inputs -no_clocks]

set_input_delay  {*}$shift_outside -max $shift_budget $shift_inputs
set_input_delay  {*}$shift_outside -min 0             $shift_inputs
set_output_delay {*}$shift_outside -max $shift_budget [all_outputs]
set_output_delay {*}$shift_outside -min 0             [all_outputs]
