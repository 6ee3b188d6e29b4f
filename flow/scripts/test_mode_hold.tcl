# ----------------------------------------------------------------------------
# test_mode_hold.tcl  Hold repair with the test clock mux on clk
# ----------------------------------------------------------------------------

# Sourced after the functional repair of the tree and global-route stages.
# The functional constraints hold test_mode at 0, so the APB registers are
# timed on pclk, and the scan input and scan links into them (false paths
# between the clocks there) get no hold repair. In the shift mode they are
# clocked from clk through the mux: run signoff-1 read 83 shift-mode hold
# misses on them, and the balanced tree of run cts-14 still one, from
# scan_in[8]. Hold is therefore repaired once more with test_mode at 1,
# where those registers take clk as in the shift mode. Setup is left to the
# functional repair: APB paths timed on clk at 909 ps fail setup here by
# design, and the hold repair keeps its buffers off paths without setup
# slack.
set_case_analysis 1 [get_ports test_mode]
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports test_mode]
