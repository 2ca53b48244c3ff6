# ECO on the routed block: timing repaired against the extracted wires, the
# cells that it adds or changes placed, and the block routed again. It reads
# the filled database of the route stage and writes 5_route.odb, so a rerun
# starts from the same routed database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics, read at each corner. The extraction runs in a process
# of its own (flow/eco_extract.tcl says why), on the database as routed and
# again on the one that this stage writes.
set eco_extract [file join [file dirname [file normalize [info script]]] eco_extract.tcl]
proc eco_parasitics {odb spef} {
  global eco_extract
  set ::env(SRSC_ECO_EXTRACT_ODB) $odb
  set ::env(SRSC_ECO_EXTRACT_SPEF) $spef
  exec {*}$::env(OPENROAD_CMD) -no_splash $eco_extract >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "ECO: the extraction wrote no $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
file delete $::env(RESULTS_DIR)/5_4_eco_before.spef $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_parasitics 5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco_before.spef

# The constraints come after the parasitics: the port budgets count from the
# register nearest the mean clock arrival, which is picked when they are read
set ::clock_tree_built 1
read_sdc $::env(SRSC_FLOW_SDC)

puts "ECO: before"
report_worst_slack -max
report_worst_slack -min
report_tns
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Cells as routed
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells move in legalization; the rest stay locked.
# Cells keep the site of padding on each side that every detailed placement of
# the flow gives them (flow/place.mk), which the ECO's legalization left out
# up to run r08: its new buffers then abutted their neighbours.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && [lindex $placed($name) 2] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal net loses its wires and keeps its global route, and the router
# routes the whole block again, as in the route stage. Routing only the
# touched nets did not converge on this router (run r08, runs/r08_make.rst):
# given the route stage's filled database again with no edit, it counted 431
# violations in its first pass where the route stage had ended at 0; with the
# ECO's nets destroyed it stopped twice on DRT-1231 at a pin whose wires it
# had kept, and once ended at 1,160 violations, its last 60 passes taking no
# time and changing nothing.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)] || $placed($name) ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "ECO: $changed cells new, moved or resized; the wires of all $nets routed signal nets destroyed, their global routes kept"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
set violations [detailed_route_num_drvs]
puts "ECO: the router ended with $violations violations"
if {$violations > 0} {
  error "ECO: the router ended with $violations violations (reports/5_4_eco_drc.rpt); the stage writes no database"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Extracted again, for the report, from the database just written
eco_parasitics 5_route.odb $::env(RESULTS_DIR)/5_4_eco_after.spef
read_sdc $::env(SRSC_FLOW_SDC)
puts "ECO: after"
report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "ECO: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" [expr {$setup_before * 1e12}] \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {$hold_before * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
