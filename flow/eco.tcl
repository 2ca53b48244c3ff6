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
# the router connects them again. So do the nets of the cells beside them (in
# the same row within 0.5 um, or in the row above or below and overlapping):
# a new neighbour changes which of a cell's pin access points the router can
# still use, and in run r08 the router stopped in its third pass with
# DRT-1231 (a pin without an access point) on two scan flops whose wires the
# stage had kept, after two passes of 32 minutes each.
proc eco_add_nets {inst} {
  upvar touched touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[info exists placed($name)] && $placed($name) eq $now} {
    continue
  }
  lappend changed $inst
  eco_add_nets $inst
}
set changed_nets [dict size $touched]

# Cells by row (the row's bottom edge) and by a bin of 5 um along it
set bin 5000
array set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set b [expr {[$box xMin] / $bin}]} {$b <= [$box xMax] / $bin} {incr b} {
    lappend cells([$box yMin],$b) $inst
  }
}
set halo 500
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
    for {set b [expr {$x0 / $bin}]} {$b <= $x1 / $bin} {incr b} {
      if {![info exists cells($y,$b)]} {
        continue
      }
      foreach other $cells($y,$b) {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || $other eq $inst} {
          continue
        }
        if {$y != [$box yMin] && ([$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax])} {
          continue
        }
        incr neighbours
        eco_add_nets $other
      }
    }
  }
}
puts "ECO: [llength $changed] cells new, moved or resized, with $changed_nets nets; [dict size $touched] nets to route again with their neighbours' ($neighbours neighbour cells counted)"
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
  # Should the router still stop with DRT-1231 on a net whose wires were kept,
  # that net loses its wires too, once, and the router runs again. The pins are
  # named in the router's log, not in the error, so the log is kept.
  if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    set stuck {}
    foreach {match inst_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $route_log] {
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
