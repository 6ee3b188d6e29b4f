# ----------------------------------------------------------------------------
# post_global_place.tcl  Scan chains and supplies after global placement
# ----------------------------------------------------------------------------

# Stitching adds the scan-out gates, so the supplies are connected after it
source $::env(FLOW_ROOT)/flow/scripts/scan/stitch.tcl
source $::env(FLOW_ROOT)/flow/scripts/connect_supplies.tcl
