# Routing and the final report. The flow's own drop analysis needs a
# resistance for the M8 and M9 mesh.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
