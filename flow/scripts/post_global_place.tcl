# ----------------------------------------------------------------------------
# post_global_place.tcl  Scan chains and supplies after global placement
# ----------------------------------------------------------------------------

# Stitching adds the scan-out gates, so the supplies are connected after it
source $::env(FLOW_ROOT)/flow/scripts/scan/stitch.tcl
source $::env(FLOW_ROOT)/flow/scripts/connect_supplies.tcl

# The core reset synchronizer, held at the centre through global placement
# (pre_global_place.tcl), is free again for legalization and resizing
# (the macros stay FIRM)
if {![info exists ::pre_global_place_held]} {
    utl::error FLW 923 "post_global_place: pre_global_place.tcl did not run, no held cells to release"
}
foreach inst $::pre_global_place_held {
    $inst setPlacementStatus PLACED
}
puts "post_global_place: [llength $::pre_global_place_held] held cells released"
