# Routing. M2 and M3 keep fewer tracks for global routing (flow/grt_pre.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# Diodes go in after global routing, where they are cheap; every
# round after detailed routing costs another detailed routing of the whole
# block, so there is one.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# The final report's drop analysis needs a resistance for the M8 and M9 mesh
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
