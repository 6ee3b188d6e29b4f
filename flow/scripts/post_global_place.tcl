# ----------------------------------------------------------------------------
# post_global_place.tcl  Scan chains and supplies after global placement
# ----------------------------------------------------------------------------

# Stitching adds the scan-out gates, so the supplies are connected after it
source $::env(FLOW_ROOT)/flow/scripts/scan/stitch.tcl
source $::env(FLOW_ROOT)/flow/scripts/connect_supplies.tcl

# The core reset synchronizer, held at the centre through global placement
# (pre_global_place.tcl), is free again for legalization and resizing
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
