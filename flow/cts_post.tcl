# After the tree: SRAM clock pins onto the register tree, constraints again with
# the propagated clock, then timing repair and legalization

foreach entry $::srsc_sram_clocks {
  lassign $entry clock_pin flop clock_term
  set leaf [[$flop getITerm $clock_term] getNet]
  $clock_pin connect $leaf
  puts "Clock tree: [[$clock_pin getInst] getName] on [$leaf getName], beside [$flop getName]"
}

set ::clock_tree_built 1
read_sdc $::env(SRSC_FLOW_SDC)

estimate_parasitics -placement

# Tree as built, before repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
