# Routing session of the ECO stage (flow/eco.tcl): it reads the edited
# database 5_4_eco_edit.odb, whose touched nets have lost their wires, routes
# the block globally, routes those nets in detail and writes 5_route.odb.
#
# In run r13 the repair session's incremental global routing
# (global_route -start_incremental and -end_incremental around the edits)
# left the wire of net45279, which no edit touched, with a via that odb's
# wire decoder could not read, and the router crashed on it; without the
# incremental global routing the same edits wrote 181,479 readable wires. So
# the repair session does no global routing and this session runs the whole
# global routing, which takes about 25 seconds here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_edit.odb 5_route.sdc
set block [ord::get_db_block]

# Detailed routing pass by pass, at the route stage's worker size
source [file join [file dirname [file normalize [info script]]] route_passes.tcl]

# Global routing of the whole block with the grt stage's settings, which gives
# the new and touched nets their guides; the kept wires stay as they are
source $::env(PRE_GLOBAL_ROUTE_TCL)
set grt_args {}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
  set grt_args $::env(GLOBAL_ROUTE_ARGS)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$grt_args
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_guides.odb

# The router first runs one pass over the whole die in its incremental mode,
# which routes only the nets without wires (each such pass reads and checks
# the whole die, so the route stage's three would cost about 40 minutes
# more), then its own repair passes. A stop on DRT-1231 (a pin without an
# access point, on a net whose wires were kept; run r08) destroys those
# nets' wires too and routes again, at most twice. If the router still ends
# with violations, every signal wire is destroyed and the whole block routed
# again, as the stage did up to run r12.
#
# The repair passes keep the workers at 14 x 14 cells. At the router's own 7,
# run r13's first repair pass after the incremental pass grew to 39.5 GB at
# 20% and was killed for memory, where the route stage's same pass had held
# 15.5 GB; at 14 the passes held 27.3 GB and reached 0 violations in three.
# A routing that goes six passes without a new lowest count stops and falls
# back to the whole block.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
set ::srsc_route_first_passes 1
set ::srsc_route_min_size 14
set ::srsc_route_stall_passes 6
set start [clock seconds]
set how incremental

# Kept wires, read in a process of its own first, so that a corrupt one
# (run r13) sends the stage to the whole-block routing instead of crashing
# the router
set wire_check [file join [file dirname [file normalize [info script]]] eco_wires.py]
if {[catch {exec {*}$::env(OPENROAD_CMD) -python -no_splash $wire_check $::env(RESULTS_DIR)/5_4_eco_guides.odb >@ stdout 2>@ stderr} message]} {
  set nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  puts "ECO: a kept wire can't be read ($message); the wires of all $nets routed signal nets are destroyed and the whole block is routed"
  set ::srsc_route_first_passes 3
  set ::srsc_route_min_size 0
  set ::srsc_route_stall_passes 0
  set how whole
}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt == 3} {
    error $message
  }
  catch {drt::step_end}
  set stuck {}
  foreach {match inst_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $route_log] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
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
  if {[llength $stuck] == 0} {
    error "ECO: DRT-1231 without a pin that has wires to destroy: $message"
  }
  puts "ECO: DRT-1231, [llength $stuck] more nets lose their wires and the router runs again: $stuck"
}
set violations [detailed_route_num_drvs]
if {$violations > 0 && $how eq "incremental"} {
  set nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  puts "ECO: the incremental routing ended with $violations violations; the wires of all $nets routed signal nets are destroyed and the whole block is routed again"
  set ::srsc_route_first_passes 3
  set ::srsc_route_min_size 0
  set ::srsc_route_stall_passes 0
  detailed_route {*}$route_args
  set ::srsc_route_first_passes 1
  set ::srsc_route_min_size 14
  set ::srsc_route_stall_passes 6
  set how whole
}
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
set violations [detailed_route_num_drvs]
puts [format "ECO: routed %s in %d s, %d violations" \
  [expr {$how eq "whole" ? "the whole block" : "the touched nets"}] [expr {[clock seconds] - $start}] $violations]
if {$violations > 0} {
  error "ECO: the router ended with $violations violations (reports/5_4_eco_drc.rpt); the stage writes no database"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
