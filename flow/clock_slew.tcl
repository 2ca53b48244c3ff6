# Clock-pin slew. The sign-off holds clock pins to 60 ps at TT on this kit.
# On run r05's tree, with placement parasitics, 26 clock nets were over it at
# TT: the SRAMs' own nets (a buffer beside the tree, a long wire into the
# macro's 25 fF, up to 343 ps), nets one level above the leaves that drive
# leaf buffers spread along the macro row over 65 to 155 um (up to 198 ps),
# and a few delay-buffer nets across the core. The slow corner read 1.1 to
# 1.2 times TT there.
#
# ::srsc_split_clock_nets mends the buffer-driven clock nets whose worst sink
# slew is over the limit: the sinks are cut into two groups, or four at 70 um
# of span and more, along the longer side, and each group gets its own copy of
# the net's buffer at its middle, so that no register gains a buffer level; an
# SRAM's net gets a repeater beside the macro's edge. A net whose driver
# already has a slow input waits for the net above. Nets that this can't mend
# are left and printed. With macros_only set, only the SRAMs' nets are mended.
# The caller legalizes the new buffers and repairs timing afterwards.
#
# What it did on r05's tree (placement parasitics, SS):
# - A first version gave every group a new buffer below the net; over six
#   rounds it built chains of buffers and took setup to -324 ps.
# - The copies do not converge either: they move the long wire to the net
#   above. After one round the nets over the limit went from 75 to 22, the
#   worst upper net rose to 119 ps, setup went from +7.7 to -69.0 ps and hold
#   from -58.7 to -112.8 ps.
# - Run r06 therefore took the SRAM repeaters alone (macros_only): the SRAM
#   pins went from 139 to 357 ps down to 79 to 102 ps. A BUFx4 is too weak for
#   the macro's 25 fF behind the slow wire ahead of it.

proc ::srsc_clock_sink_slew {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0.0
  }
  return [get_property $pin slew_max]
}

# Clock nets with a cell as driver, and each one's depth below the root
proc ::srsc_clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set depth 0
    set walk $net
    while {$depth < 64} {
      set driver [$walk getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set input ""
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
            [[$iterm getNet] getSigType] eq "CLOCK"} {
          set input [$iterm getNet]
          break
        }
      }
      if {$input eq ""} {
        break
      }
      set walk $input
      incr depth
    }
    lappend nets [list $depth $net]
  }
  return [lsort -integer -index 0 $nets]
}

proc ::srsc_cut_sinks {sinks parts} {
  if {$parts <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach entry $sinks {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  set groups {}
  foreach side [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    lappend groups {*}[::srsc_cut_sinks $side [expr {$parts / 2}]]
  }
  return $groups
}

# A net's sinks are cut into groups; the first group keeps the driver, moved
# to its middle, and each other group gets a copy of the driver at its middle,
# fed from the driver's input net, so that every sink keeps the same number of
# buffers above it. A net with one sink, an SRAM's, gets a repeater beside the
# macro instead. Returns the cells added, or -1 for a net that this does not
# mend (a driver that is no buffer, or a single sink that is no macro).
proc ::srsc_split_clock_net {net serial {macros_only 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  if {[llength $sinks] == 0} {
    return -1
  }
  set feed ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [[$iterm getNet] getSigType] eq "CLOCK"} {
      set feed [$iterm getNet]
    }
  }
  if {$feed eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return -1
  }
  if {$macros_only && [llength $sinks] != 1} {
    return -1
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {[llength $sinks] == 1} {
    set iterm [lindex $sinks 0 0]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      return -1
    }
    lassign [lindex $sinks 0] iterm x y
    set x [expr {[[$inst getBBox] xMin] - 2000}]
    set name clkslew_${serial}_0
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
    set child [odb::dbNet_create $block "${name}_net"]
    $child setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $child
    $iterm connect $child
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return 1
  }
  set parts [expr {$span >= 70.0 ? 4 : 2}]
  set added 0
  set first 1
  foreach group [::srsc_cut_sinks $sinks $parts] {
    if {[llength $group] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$first} {
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      set first 0
      continue
    }
    set name clkslew_${serial}_$added
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set child [odb::dbNet_create $block "${name}_net"]
    $child setSigType CLOCK
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $child
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $child
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}

# limit in the SDC's time unit (ps on this kit), as the timer gives slews
proc ::srsc_split_clock_nets {limit rounds {macros_only 0}} {
  set serial 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set over {}
    set worst_all 0.0
    foreach entry [::srsc_clock_nets] {
      set net [lindex $entry 1]
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set slew [::srsc_clock_sink_slew $iterm]
        if {$slew > $worst} {
          set worst $slew
        }
      }
      if {$worst > $worst_all} {
        set worst_all $worst
      }
      if {$worst > $limit} {
        lappend over [list [lindex $entry 0] $net $worst]
      }
    }
    puts [format "Clock slew: round %d, %d nets over %.1f ps, worst %.1f ps" \
      $round [llength $over] $limit $worst_all]
    if {[llength $over] == 0} {
      return
    }
    # A net whose driver already has a slow input waits for the net above:
    # the slew passes down, and may pass once that net is mended
    set split 0
    foreach entry $over {
      lassign $entry depth net worst
      set driver [[$net getFirstOutput] getInst]
      set input_slew 0.0
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
            [[$iterm getNet] getSigType] eq "CLOCK"} {
          set input_slew [::srsc_clock_sink_slew $iterm]
        }
      }
      if {$input_slew > $limit} {
        continue
      }
      set added [::srsc_split_clock_net $net $serial $macros_only]
      if {$added < 0} {
        puts [format "Clock slew: %s at %.1f ps is left" [$net getName] $worst]
        continue
      }
      puts [format "Clock slew: %s at %.1f ps, %d buffers" [$net getName] $worst $added]
      incr serial
      incr split
    }
    if {$split == 0} {
      puts "Clock slew: no net over the limit has a sharp input"
      return
    }
  }
  estimate_parasitics -placement
}
