source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(SRSC_ECO_ROUND)
set repairs $::env(SRSC_ECO_REPAIRS)
set input $::env(SRSC_ECO_INPUT)
load_design $input 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Clock Vt trims on the extraction (flow/clock_vt.tcl), and far registers
# of clock leaves moved to a nearer leaf (flow/clock_leaves.tcl)
source [file join [file dirname [file normalize [info script]]] clock_vt.tcl]
source [file join [file dirname [file normalize [info script]]] clock_leaves.tcl]
source [file join [file dirname [file normalize [info script]]] eco_slew.tcl]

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
# The route stage's wires in the first round, the ECO's own after it; the
# finish stage reads the last one
set spef $::env(RESULTS_DIR)/[expr {$round == 1 ? "5_4_eco_before.spef" : "5_4_eco_after.spef"}]
file delete $spef
eco_parasitics $input $spef

# The constraints come after the parasitics: the port budgets count from the
# register nearest the mean clock arrival, which is picked when they are read
set ::clock_tree_built 1
read_sdc $::env(SRSC_FLOW_SDC)

puts "ECO: round $round, $input"
report_worst_slack -max
report_worst_slack -min
report_tns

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
proc eco_gates {} {
  global eco_gate_early
  set block [ord::get_db_block]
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
}

# Each instance's place and master, and each signal net's pins
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [list $insts $nets]
}
# How many cells are new or have another master than in a snapshot
proc eco_changed_cells {placed} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 2] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  return $changed
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The worst hold paths at each corner, with both clocks' arrivals
proc eco_report_hold {label} {
  foreach corner {slow fast} {
    puts "ECO: $label, worst hold paths at the $corner corner"
    report_checks -path_delay min -corner $corner -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}

# Round 1 moves the far registers of clock leaves (flow/clock_leaves.tcl) on
# the route stage's extraction and, if it moved any, only routes those
# leaves again, so that the repair sees their new wires: in run r15 the
# repair ran in the same round as the moves, on leaves that still had their
# old extracted wires, and once routed a leaf that had lost its far
# registers clocked a scan-chain path 4.8 ps short of hold at FF.
# The first repair round (round 1 when no register moves, round 2 after a
# leaf round) repairs on the extraction of the wires that it reads. Every
# round after a repair first makes the clock trims (flow/clock_vt.tcl) on
# the ECO's routed wires, with the gate pads routed, and repairs again while
# hold is under eco_hold_floor or setup fails, up to eco_rounds repairs;
# then it copies the drivers of the nets over the slew margin
# (eco_slew_margin, below), if there are any, in a round that is routed like
# a repair's; the last round only reports.
# One repair round: in run r13 a second one (150 hold buffers on the first
# round's wires) routed to 59 violations and stalled there.
# Hold is repaired to eco_hold_margin beyond the 8 ps uncertainty at SS and
# FF, where the rest of the flow repairs to its HOLD_SLACK_MARGIN of 10 ps.
# The floor is the hand-off's hold target (+6 ps beyond the uncertainty at
# every corner) and 2 ps for the finish stage's Vt swaps.
set eco_hold_margin 12.0
set eco_hold_floor 8.0
set eco_rounds 1
# After the repair round has been routed, each net with a pin over
# eco_slew_margin of its slew limit on the extraction of the ECO's own wires
# (the finish stage's margin) gets a copy of its driver for its far loads
# (flow/eco_slew.tcl says why), and the copies are placed and routed in one
# more round; the round after it only reports. No timing repair runs in that
# round, so that its edits stay on the nets over the margin.
set eco_slew_margin 0.95
set slew_round 0
set status $::env(RESULTS_DIR)/5_4_eco_status.txt
file delete $status

if {$repairs > 0} {
  set trims 0
  if {$repairs == 1} {
    lassign [clock_vt_pads] pad_swaps padded_gates
    set leaf_swaps [clock_vt_port_leaves]
    set trims [expr {[llength $pad_swaps] + [llength $leaf_swaps]}]
    puts "ECO: [llength $pad_swaps] clock-gate pads and [llength $leaf_swaps] port leaves change Vt"
  }
  set setup_now [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_now [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "ECO: round %d, setup %.1f ps, hold %.1f ps (%.1f ps at SS, %.1f ps at FF) on the extraction of the ECO's routed wires" \
    $round $setup_now $hold_now [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
  eco_report_gates after [eco_gate_means]
  eco_report_hold "round $round"
  if {($setup_now >= 0 && $hold_now >= $eco_hold_floor) || $repairs >= $eco_rounds} {
    # Slew on the ECO's own routed wires, once, after the first repair round
    if {$repairs == 1} {
      lassign [eco_snapshot] placed pins_before
      set slew_cells [eco_slew_split $eco_slew_margin]
      puts "ECO: round $round, $slew_cells drivers copied for pins over $eco_slew_margin of their slew limit on the ECO's routed wires"
      if {$slew_cells > 0} {
        set slew_round 1
      }
    }
  }
  if {!$slew_round && (($setup_now >= 0 && $hold_now >= $eco_hold_floor) || $repairs >= $eco_rounds)} {
    # Vt swaps change no wire, so the extraction stands
    if {$trims > 0} {
      orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    }
    puts "ECO: done after round $round"
    set channel [open $status w]
    puts $channel done
    close $channel
    exit
  }
} else {
  eco_report_hold "round $round"
}

if {!$slew_round} {
  lassign [eco_snapshot] placed pins_before
}

# Nets whose pins changed lose their wires; returns how many changed
proc eco_destroy_changed {pins_before touched} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
      dict set touched $name $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return [list [dict size $touched] $destroyed]
}

# The leaf round: no cell moves; the fillers come out and the routing session
# places them again, as after a repair
if {$round == 1 && $repairs == 0 && [clock_leaves_rehang] > 0} {
  remove_fillers
  lassign [eco_destroy_changed $pins_before {}] nets destroyed
  puts "ECO: round $round moves clock pins only; $nets nets to route again, $destroyed of them with wires destroyed"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
  set channel [open $status w]
  puts $channel leaves
  close $channel
  exit
}

remove_fillers

if {$slew_round} {
  puts "ECO: round $round repairs slew only; its cells are placed and routed like a repair's"
} elseif {$repairs == 0} {
  eco_gates
  # Late port registers on the route stage's extraction, ahead of the repair;
  # their leaves keep their wires
  clock_vt_port_leaves
  # Slew on extraction. Two nets come out over the slow corner's 320 ps once
  # extracted (run r11's routed database: the scan-enable buffer place46408
  # with 71 loads at 348 ps, and a NOR2x1 driving 85 um to three loads at
  # 375 ps), which the finish stage's Vt swaps had brought to 319.5 ps at
  # best in run r10, so they are buffered here.
  repair_design_helper
}
if {!$slew_round} {
  repair_timing_helper -setup
  set ::env(HOLD_SLACK_MARGIN) $eco_hold_margin
  repair_timing_helper -hold
}

# Only new and resized cells move in legalization; the rest stay locked.
# Cells keep the site of padding on each side that every detailed placement
# of the flow gives them (flow/place.mk), which the ECO's legalization left
# out up to run r08: its new buffers then abutted their neighbours.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 2] eq [[$inst getMaster] getName] &&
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

# Nets to route again: every net on a new, moved or resized cell and every
# net whose pins changed (a removed buffer joins its two nets) loses its
# wires and keeps or gets its global route; all other wires stay, the clock
# tree's among them
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set by_cells [dict size $touched]
# The routing session routes these nets globally again with the rest. The
# incremental global routing in this session destroyed the wires of the nets
# that it routed again, and left the wire of another net, which no edit had
# touched, with a via that could not be read (run r13, net45279), so it is
# not used.
lassign [eco_destroy_changed $pins_before $touched] nets destroyed
puts "ECO: round $round, $changed cells new, moved or resized; $nets nets to route again ($by_cells on those cells, [expr {$nets - $by_cells}] more whose pins changed), $destroyed of them with wires destroyed"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
set channel [open $status w]
puts $channel route
close $channel
