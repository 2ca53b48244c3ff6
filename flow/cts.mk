# Clock tree: the SRAM clocks join the register tree, the wire model is M5's,
# and timing is repaired against the propagated clock in our own step after it
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export HOLD_SLACK_MARGIN      = 10
