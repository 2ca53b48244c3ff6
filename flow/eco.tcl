# ECO on the routed block: timing repaired against the extracted wires, the
# cells that it adds or changes placed, and the block routed again. It reads
# the filled database of the route stage and writes 5_route.odb, so a rerun
# starts from the same routed database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Detailed routing pass by pass, at the route stage's worker size
source [file join [file dirname [file normalize [info script]]] route_passes.tcl]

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

# Clock gates on extraction
# The tree balances each gate's branch on the flow's clock wire model, which
# reads the delay IDFT's branch about 24 ps later than the extraction does
# (run r11 at SS: 563.2 ps against 587.7 ps for the free registers, where the
# model had it balanced), so the branch's scan-chain ends stand 29 ps before
# the mean. A gate whose registers arrive on average more than eco_gate_early
# before the free registers gets a BUFx4 at its clock input, as the tree stage
# pads its gates, which adds about 20 ps at SS. The pad is new, so it is
# legalized and routed with the repair's cells.
set eco_gate_early 12.0
proc eco_gate_means {} {
  lassign [::clock_arrival::measure clk] name pins means
  set groups {}
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} {
      error "ECO: [get_full_name $pin] has no clock arrival at the slow corner"
    }
    set group free
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set group [$inst getName]
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        error "ECO: the clock of [get_full_name $pin] passes [$inst getName], which has no input A"
      }
      set net [$input getNet]
    }
    dict lappend groups $group [dict get $corners slow]
  }
  if {![dict exists $groups free]} {
    error "ECO: no free register found on the clock"
  }
  return [dict map {group values} $groups {
    expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}
  }]
}
proc eco_report_gates {label means} {
  set free [dict get $means free]
  dict for {group mean} $means {
    if {$group ne "free" && abs($mean - $free) > 5.0} {
      puts [format "ECO: clock gates %s: %s %.1f ps, free registers %.1f ps" $label $group $mean $free]
    }
  }
}
set gate_means [eco_gate_means]
eco_report_gates before $gate_means
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set pads 0
dict for {group mean} $gate_means {
  if {$group eq "free" || $mean >= [dict get $gate_means free] - $eco_gate_early} {
    continue
  }
  set gate [$block findInst $group]
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  set pad [odb::dbInst_create $block $pad_master eco_clkpad_$pads]
  set pad_net [odb::dbNet_create $block eco_clkpad_${pads}_net]
  $pad_net setSigType CLOCK
  $clock_pin disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm Y] connect $pad_net
  $clock_pin connect $pad_net
  $pad setLocation {*}[$gate getLocation]
  $pad setPlacementStatus PLACED
  puts [format "ECO: clock gate %s at %.1f ps gets the delay buffer eco_clkpad_%d" $group $mean $pads]
  incr pads
}
puts "ECO: $pads delay buffers at clock gates"

# The port budgets count from the register nearest the mean arrival, which
# the pads move, so the constraints are read again
if {$pads > 0} {
  read_sdc $::env(SRSC_FLOW_SDC)
  eco_report_gates after [eco_gate_means]
}

# Slew on extraction. Two nets come out over the slow corner's 320 ps once
# extracted (run r11's routed database: the scan-enable buffer place46408
# with 71 loads at 348 ps, and a NOR2x1 driving 85 um to three loads at
# 375 ps), which the finish stage's Vt swaps had brought to 319.5 ps at best
# in run r10, so they are buffered here.
repair_design_helper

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
