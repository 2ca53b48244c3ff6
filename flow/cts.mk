# Clock tree: the SRAM clocks join the register tree, the wire model is M5's,
# and timing is repaired against the propagated clock in our own step after it
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
# The tree builder puts the clock gates on a short tree of their own, builds a
# tree below each gate and then pads the shorter branches with delay buffers
# until every branch meets the free registers. That padding is what balances
# the gated registers, so -no_insertion_delay, which drops it, stays off.
export HOLD_SLACK_MARGIN      = 10
