# ECO on the routed block: timing repaired against the extracted wires, the
# cells that it adds or changes placed, and their nets routed again. It reads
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

# Only new and resized cells move in legalization; the rest stay locked, so
# that their nets keep their wires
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

# Nets of every cell that is new, moved or resized lose their wires, so that
# the router connects them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[info exists placed($name)] && $placed($name) eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

if {[dict size $touched] > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty dbProcessNode]} {
    lappend route_args -db_process_node $::env(dbProcessNode)
  }
  # The router can stop with DRT-1231 (a pin without an access point) on a
  # net that was not touched. That net loses its wires too, once, and the
  # router runs again.
  if {[catch {detailed_route {*}$route_args} message]} {
    set stuck {}
    foreach {match inst_name} [regexp -all -inline {([^\s/]+)/[A-Za-z0-9_]+} $message] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend stuck [$net getName]
        }
      }
    }
    if {![string match *DRT-1231* $message] || [llength $stuck] == 0} {
      error $message
    }
    puts "ECO: DRT-1231, [llength $stuck] more nets to route again: $stuck"
    detailed_route {*}$route_args
  }
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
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
