# ECO on the routed block: timing repaired against the extracted wires, the
# cells that it adds or changes placed, and only the nets that the repair
# touched routed again, so that the wires which sign-off extracts are the ones
# that the repair was judged on. It reads the filled database of the route
# stage and writes 5_route.odb, so a rerun starts from the same routed
# database.
#
# Each step is an openroad process of its own: the repair session
# (flow/eco_repair.tcl, which extracts in one more, flow/eco_extract.tcl) and
# the routing session (flow/eco_route.tcl), since the router crashed reading
# the kept wires in the session that had repaired (run r13). A round is one
# repair and one routing; the repair session of the next round reads the
# routed database, makes the clock trims, and either ends the stage or
# repairs again. Ahead of the first repair, a round of its own moves the far
# registers of clock leaves and routes those leaves, when there are any.
# After the first repair has been routed, each net with a pin within 5% of
# its slew limit on the ECO's own wires gets a copy of its driver for its far
# loads, once (flow/eco_slew.tcl), and the copies are placed and routed in a
# round of their own.
#
# Up to run r12 the stage destroyed every signal wire after the repair and
# routed the whole block again (70 min to 1 h 40 min), which rerouted the
# clock tree too: in run r12 hold went from -27.0 ps to the repair's margin
# of +10 ps on the route stage's extraction and came back at -10.3 ps once
# extracted after the reroute, and the finish stage's Vt swaps then mended it
# to +1.65 ps at FF. Routing only the touched nets did not converge in run
# r08 (runs/r08_make.rst); that was before the stage extracted in a process
# of its own, before the route stage routed pass by pass, and with the nets
# of every neighbouring cell destroyed as well (6,154 nets, among them clock
# leaves). Here only the nets whose pins changed lose their wires. Should the
# router not reach 0 violations that way, the stage says so and routes the
# whole block again, as before, so that it always ends routed.

set flow_dir [file dirname [file normalize [info script]]]
proc eco_step {script args} {
  global flow_dir
  foreach {name value} $args {
    set ::env($name) $value
  }
  exec {*}$::env(OPENROAD_CMD) -no_splash [file join $flow_dir $script] >@ stdout 2>@ stderr
}

# The repair session runs without the allocator jemalloc that the stage
# preloads for the router. In run r13 every repair session with it wrote a
# database with a wire that odb's decoder could not read (on a net that no
# edit touched), and the two trial sessions without it, with the same edits,
# wrote readable ones.
set preload {}
if {[info exists ::env(LD_PRELOAD)]} {
  set preload $::env(LD_PRELOAD)
}

# A round's status is "route" after a repair, "leaves" after it moved clock
# pins alone (flow/clock_leaves.tcl, first round only) and "done" at the end.
set status $::env(RESULTS_DIR)/5_4_eco_status.txt
set input 5_3_fillcell.odb
set repairs 0
for {set round 1} {$round <= 4} {incr round} {
  eco_step eco_repair.tcl SRSC_ECO_ROUND $round SRSC_ECO_REPAIRS $repairs SRSC_ECO_INPUT $input LD_PRELOAD {}
  set channel [open $status]
  set next [string trim [read $channel]]
  close $channel
  if {$next eq "done"} {
    break
  }
  if {$next eq "route"} {
    incr repairs
  } elseif {$next ne "leaves" || $round > 1} {
    error "ECO: round $round ended with '$next' in $status"
  }
  eco_step eco_route.tcl LD_PRELOAD $preload
  set input 5_route.odb
}
if {$next ne "done"} {
  error "ECO: no round ended the stage"
}
