# AFTER GLOBAL PLACEMENT
# The ring stations go to their edges first, since the scan chains are then stitched by location.
source $::env(PROJECT_ROOT)/flow/ring_place.tcl
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
