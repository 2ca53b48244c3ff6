# Timing of a placed or routed srsc under one SDC, in one session with both
# corners: worst setup at the slow corner and hold at the fast one, with the
# worst paths by start, end and number of cells.
#   make flow-timing FLOW_TIMING_ODB=3_place.odb FLOW_TIMING_SDC=constraints/srsc_flow.sdc

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SRSC_TIMING_ODB)
if {[string match 4_* $::env(SRSC_TIMING_ODB)] || [string match 5_* $::env(SRSC_TIMING_ODB)] || [string match 6_* $::env(SRSC_TIMING_ODB)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SRSC_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

puts "Timing of $::env(SRSC_TIMING_ODB) under [file tail $::env(SRSC_TIMING_SDC)]"
puts [format "setup WNS %.1f ps, TNS %.1f ps (slow)" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts [format "hold WNS %.1f ps, TNS %.1f ps (fast)" [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]

# Worst paths: start, end, slack and the cells between
set count 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[regexp {^(.*)/[^/]+$} $pin -> cell] && [lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  puts [format "%8.1f ps %3d cells  %s -> %s" [get_property $path slack] [expr {[llength $cells] - 2}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {[incr count] >= 40} {
    break
  }
}

# Failing endpoints by unit
set units {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [get_property $path endpoint]]
  set unit [expr {[regexp {^(u_[a-z_]+)\.} $name -> found] ? $found : "top"}]
  dict incr units $unit
}
puts "Failing endpoints by unit: $units"

report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
