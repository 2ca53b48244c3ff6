# Clock-slew corrections on a database that already has its tree (run r06:
# r05's globally routed database). Reads SRSC_ECO_INPUT, splits the clock nets
# over the limit (flow/clock_slew.tcl), legalizes and writes 4_cts.odb and
# 4_cts.sdc into the run's results, from which the grt stage starts again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SRSC_ECO_INPUT) [file rootname $::env(SRSC_ECO_INPUT)].sdc
set_wire_rc -clock -layer M5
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
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
