# Placement; the scan chains are stitched after global placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SRSC_SCAN_CHAINS      = 8
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl
