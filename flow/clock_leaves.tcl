# Far registers of clock leaves, moved to a nearer leaf of the same branch.
# Sourced by the ECO stage (flow/eco_repair.tcl), whose first round calls
# clock_leaves_rehang on the route stage's extraction ahead of its timing
# repair; the caller has read the parasitics and the constraints.
#
# The sign-off holds register clock pins to 60 ps at TT. In run r14 the tree
# stage gave one leaf under the clock gate of spatial DFT slot 0, in each
# half, eight registers 50 to 90 um from its buffer (in g_half[1], a BUFx24 at
# (91.0, 138.0) um driving 11 pins over x 27.5 to 91.1 um): 85.6 ps at TT and
# 89.8 ps at SS on g_half[1], 75.2 and 79.8 ps on g_half[0], 16 pins over the
# limit in all (runs/r14_make.rst), while other leaves of the same gate, at
# the same depth below it, had their buffers 20 um from those registers.
#
# A register clock pin whose slew at SS exceeds clock_leaves_slew moves to
# the leaf, among those with the same clock gate (or none) and the same
# number of buffers below it, whose buffer is nearest to it, provided that
# buffer is at most clock_leaves_ratio of the distance to its own. So every
# register keeps its clock gate and its number of buffer levels. The
# wire-bound leaves of run r14 read 5 to 8% more at SS than at TT (89.8
# against 85.6 ps, 79.8 against 75.2, 61.4 against 56.8 on the delay IDFT's
# branch), so the bar is 60 ps at TT plus 5%. The ECO's snapshot sees the
# pins of both leaves change, so both lose their wires and are routed again,
# and the repair that follows judges the moved registers' timing.

set ::clock_leaves_slew 63.0
set ::clock_leaves_ratio 0.5

# The clock gate above a clock net (or "free" up to the clock port) and the
# number of buffers between them
proc clock_leaves_branch {net} {
  set depth 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list free $depth]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list [$inst getName] $depth]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock_leaves: clock net [$net getName] is driven by [$inst getName], which has no input A"
    }
    set net [$input getNet]
    incr depth
  }
}

proc clock_leaves_is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] &&
                ![string match ICG* [$master getName]]}]
}

proc clock_leaves_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc clock_leaves_slew_ps {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    error "clock_leaves: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {[get_property $pin slew_max] * 1.0}]
}

# Returns the number of register clock pins moved
proc clock_leaves_rehang {} {
  set block [ord::get_db_block]
  # Leaves: clock nets driven by a buffer with a register clock pin among
  # their sinks, keyed by branch and depth
  set leaves {}
  set by_branch {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [clock_leaves_is_register_clock $iterm]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    set key [clock_leaves_branch $net]
    dict set leaves [$net getName] [list $net $key [clock_leaves_center [$driver getInst]]]
    dict lappend by_branch $key [$net getName]
  }
  puts "clock_leaves: [dict size $leaves] leaves with registers in [dict size $by_branch] branches and depths"

  set moves {}
  set stay 0
  set worst 0.0
  dict for {name leaf} $leaves {
    lassign $leaf net key center
    lassign $center dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![clock_leaves_is_register_clock $iterm]} {
        continue
      }
      set slew [clock_leaves_slew_ps $iterm]
      if {$slew > $worst} {
        set worst $slew
      }
      if {$slew <= $::clock_leaves_slew} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set x [expr {$x / 1000.0}]
      set y [expr {$y / 1000.0}]
      set own [expr {abs($x - $dx) + abs($y - $dy)}]
      set best ""
      set best_distance 0.0
      foreach other [dict get $by_branch $key] {
        if {$other eq $name} {
          continue
        }
        lassign [lindex [dict get $leaves $other] 2] ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$best ne "" && $best_distance <= $::clock_leaves_ratio * $own} {
        lappend moves [list $iterm $best]
        puts [format "clock_leaves: %s at %.1f ps, %.1f um from the buffer of %s, moves to %s, %.1f um" \
          $pin $slew $own $name $best $best_distance]
      } else {
        incr stay
        puts [format "clock_leaves: %s at %.1f ps, %.1f um from the buffer of %s, stays (nearest other leaf %s, %.1f um)" \
          $pin $slew $own $name $best $best_distance]
      }
    }
  }
  foreach move $moves {
    lassign $move iterm target
    $iterm disconnect
    $iterm connect [lindex [dict get $leaves $target] 0]
  }
  foreach target [lsort -unique [lmap move $moves {lindex $move 1}]] {
    set registers 0
    set net [lindex [dict get $leaves $target] 0]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [clock_leaves_is_register_clock $iterm]} {
        incr registers
      }
    }
    puts "clock_leaves: $target now clocks $registers registers"
  }
  puts [format "clock_leaves: worst register clock slew %.1f ps at SS; %d pins moved, %d over %.1f ps stay" \
    $worst [llength $moves] $stay $::clock_leaves_slew]
  return [llength $moves]
}
