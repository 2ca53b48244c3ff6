# Clock-slew corrections on a database that already has its tree (run r06:
# r05's globally routed database). Reads SRSC_ECO_INPUT, splits the clock nets
# over the limit (flow/clock_slew.tcl; SRAM nets alone when
# SRSC_CLOCK_MACROS_ONLY is 1), legalizes and writes 4_cts.odb and 4_cts.sdc
# into the run's results, from which the grt stage starts again.
#
# The constraints are read after the parasitics are estimated: the port
# budgets count from the register nearest the mean clock arrival, picked when
# the SDC is read. In r06 they were read before, with no wire load, and the
# register picked (u_spatial_dft.stage1_im[1][33]) was about 60 ps early once
# the global routes were estimated, so the input ports' hold budget came out
# about 60 ps short and the grt stage's repair added 514 hold buffers on them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SRSC_ECO_INPUT) [file rootname $::env(SRSC_ECO_INPUT)].sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SRSC_FLOW_SDC)
source $::env(FLOW_DIR)/clock_slew.tcl

estimate_parasitics -placement
puts "Clock slew: before"
report_worst_slack -max
report_worst_slack -min
::srsc_split_clock_nets 55.0 1 $::env(SRSC_CLOCK_MACROS_ONLY)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Clock slew: after"
report_worst_slack -max
report_worst_slack -min
report_tns
read_sdc $::env(SRSC_FLOW_SDC)
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
