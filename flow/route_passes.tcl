# Detailed routing pass by pass, so that the flow sets the size of the
# router's workers in the passes that route the whole block.
#
# The router splits each pass into four checkerboard phases and each phase
# into batches of at most 1,024 workers (fixed in this release), and every
# worker of a batch keeps its data until the whole batch has routed. A worker
# covers SIZE x SIZE global-routing cells of 0.57 um plus a 2 um margin on
# each side. At the router's own size of 7, a phase on this die is about
# 1,100 workers of 8 x 8 um each, so one batch holds about 65,000 um2 of
# worker area (the die is 69,215 um2) and the route stage peaked at 47.6 GB
# (runs r05 to r11). At a size of 14, a phase is about 280 workers of
# 12 x 12 um, about 41,000 um2 in all, and the memory of a batch follows that
# area. Trial t14, on run r11's globally routed database at 12 threads: pass 0
# peaked at 26.6 GB against 47.6 GB, took 22 min against 32.5 and ended with
# 25,268 violations against 33,829.
#
# Sourced as the route stage's PRE_DETAIL_ROUTE_TCL and by flow/eco.tcl, it
# puts srsc_detailed_route in place of the command detailed_route, so that
# the stock script's calls and the ECO's run pass by pass. Each pass is one
# drt::detailed_route_step_drt. The passes that rip up and route every net
# (0 to 2) use srsc_route_size; the passes after them repair only around
# violations, at the router's own size, with its own costs and ripup modes for
# this release. The router's own run also widens the workers of a repair pass
# when a worker found its area congested; that is internal to the router and
# is not done here. Routing stops at the first pass that ends with no
# violation, as the router's own run does, or after pass 64.

set ::srsc_route_size 14

# How many of the three passes that route every net run. On a routed block
# these passes route only the nets without wires, yet each still reads and
# checks the whole die, so the ECO stage runs one of them (flow/eco.tcl).
set ::srsc_route_first_passes 3

# Smallest worker size of the repair passes. The router's schedule goes down
# to 7, 5 and 3; the ECO stage keeps 14 (flow/eco_route.tcl says why).
set ::srsc_route_min_size 0

# Passes without a new lowest count after which the run stops, 0 for none.
# The ECO stage sets it, so that an incremental routing that stalls falls
# back to the whole-block routing soon, not after the whole schedule.
set ::srsc_route_stall_passes 0

# The router's schedule from pass 3 on: size, offset, maze iterations, then
# the costs as multiples of the route-shape cost (8) and the marker cost (32):
# DRC cost, marker cost, fixed-shape cost; the marker decay; the ripup mode
# (0 DRC, 1 all, 2 near DRC).
proc srsc_route_schedule {} {
  set passes {}
  # pass 3 to 16: two rounds of offsets 0 to -6
  foreach {drc fixed offsets} {1 2 {0 -1 -2 -3 -4 -5 -6} 2 3 {0 -1 -2 -3 -4} 2 4 {-5 -6}} {
    foreach offset $offsets {
      lappend passes [list 7 $offset 8 $drc 1 $fixed 0.950 0]
    }
  }
  # pass 17 to 64
  lappend passes {7 -3 8 1 1 4 0.950 1}
  foreach {offset drc marker fixed decay mode} {
     0  4 1  4 0.950 0   -1  4 1  4 0.950 0   -2  4 1 10 0.950 0   -3  4 1 10 0.950 0
    -4  4 1 10 0.950 0   -5  1 1 10 0.950 2   -6  4 1 10 0.950 0} {
    lappend passes [list 7 $offset 8 $drc $marker $fixed $decay $mode]
  }
  lappend passes {5 -2 8 1 1 10 0.950 1}
  foreach {offset drc marker fixed decay mode} {
     0  8 2 10 0.950 0   -1  8 2 10 0.950 0   -2  8 2 10 0.950 0   -3  8 2 10 0.950 0
    -4  1 1 50 0.950 2   -5  8 2 50 0.950 0   -6  8 2 50 0.950 0} {
    lappend passes [list 7 $offset 8 $drc $marker $fixed $decay $mode]
  }
  lappend passes {3 -1 8 1 1 50 0.950 1}
  foreach {offset drc marker fixed decay mode} {
     0 16 4 50 0.950 0   -1 16 4 50 0.950 0   -2 16 4 50 0.950 0   -3  1 1 50 0.950 2
    -4 16 4 50 0.950 0   -5 16 4 50 0.950 0   -6 16 4 100 0.990 0} {
    lappend passes [list 7 $offset 8 $drc $marker $fixed $decay $mode]
  }
  lappend passes {3 -2 8 1 1 100 0.990 1}
  foreach {offset drc marker fixed decay mode} {
     0 16 4 100 0.990 0   -1 16 4 100 0.990 0   -2  1 1 100 0.990 2   -3 16 4 100 0.990 0
    -4 16 4 100 0.990 0   -5 16 4 100 0.990 0   -6 16 4 100 0.990 0} {
    lappend passes [list 7 $offset 16 $drc $marker $fixed $decay $mode]
  }
  lappend passes {3 0 8 1 1 100 0.990 1}
  foreach {offset drc marker fixed decay mode} {
     0 32 8 100 0.999 0   -1  1 1 100 0.999 2   -2 32 8 100 0.999 0   -3 32 8 100 0.999 0
    -4 32 8 100 0.999 0   -5 32 8 100 0.999 0   -6 32 8 100 0.999 0} {
    lappend passes [list 7 $offset 32 $drc $marker $fixed $decay $mode]
  }
  lappend passes {3 -1 8 1 1 100 0.999 1}
  foreach {offset drc marker fixed decay mode} {
     0  1  1 100 0.999 2   -1 64 16 100 0.999 0   -2 64 16 100 0.999 0   -3 64 16 100 0.999 0
    -4 64 16 100 0.999 0   -5 64 16 100 0.999 0   -6 64 16 100 0.999 0} {
    lappend passes [list 7 $offset 64 $drc $marker $fixed $decay $mode]
  }
  return $passes
}

proc srsc_detailed_route {args} {
  set shape_cost 8
  set marker_cost 32
  set size $::srsc_route_size
  if {$size < 7} {
    error "route passes: a size of $size is below the router's own 7"
  }
  # A block that is already partly routed (diodes added after a routed pass)
  # routes its first three passes incrementally, as the router's own run does
  set incremental 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set incremental 1
      break
    }
  }
  set first_mode [expr {$incremental ? 3 : 1}]
  # Pass 0 to 2: every net, at the flow's size; the offsets are the router's
  # (0, -2, -5 at size 7) scaled to the size
  set passes [list \
    [list $size 0 3 1 0 1 0.950 $first_mode 1] \
    [list $size [expr {-int(round(2.0 * $size / 7))}] 3 1 1 1 0.950 $first_mode 1] \
    [list $size [expr {-int(round(5.0 * $size / 7))}] 3 1 1 1 0.950 $first_mode 1]]
  set first [expr {$::srsc_route_first_passes}]
  if {$first < 1 || $first > 3} {
    error "route passes: $first passes that route every net, not 1 to 3"
  }
  set passes [lrange $passes 0 [expr {$first - 1}]]
  foreach pass [srsc_route_schedule] {
    lset pass 0 [expr {max([lindex $pass 0], $::srsc_route_min_size)}]
    lappend passes [linsert $pass end 0]
  }
  if {[llength $passes] != 62 + $first} {
    error "route passes: the schedule has [llength $passes] passes, not [expr {62 + $first}]"
  }
  puts "route passes: size $size in passes 0 to [expr {$first - 1}] ([expr {$incremental ? {incremental} : {all nets}}]), the router's schedule after"
  srsc_router_detailed_route {*}$args -single_step_dr
  set pass 0
  set best -1
  set stalled 0
  foreach step $passes {
    lassign $step pass_size offset maze drc marker fixed decay mode follow
    set start [clock seconds]
    drt::detailed_route_step_drt $pass_size $offset $maze [expr {$drc * $shape_cost}] \
      [expr {$marker * ($follow ? $shape_cost : $marker_cost)}] [expr {$fixed * $shape_cost}] $decay $mode $follow
    set violations [detailed_route_num_drvs]
    puts [format "route passes: pass %d (size %d, offset %d, mode %d) ends with %d violations in %d s" \
      $pass $pass_size $offset $mode $violations [expr {[clock seconds] - $start}]]
    incr pass
    if {$violations == 0} {
      break
    }
    if {$best < 0 || $violations < $best} {
      set best $violations
      set stalled 0
    } elseif {$::srsc_route_stall_passes > 0 && [incr stalled] >= $::srsc_route_stall_passes} {
      puts "route passes: no new lowest count in $stalled passes, the run stops"
      break
    }
  }
  drt::step_end
  puts "route passes: $pass passes, [detailed_route_num_drvs] violations"
}

if {[info commands ::srsc_router_detailed_route] eq ""} {
  rename ::detailed_route ::srsc_router_detailed_route
  proc ::detailed_route {args} {
    srsc_detailed_route {*}$args
  }
}
