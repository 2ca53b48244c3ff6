# Slew on the ECO stage's own routed wires (flow/eco_repair.tcl): a net with a
# pin over eco_slew_margin of its slew limit gets a copy of its driver, which
# takes the loads of the net's far cluster.
#
# The stage's slew repair runs before its routings, and a routing can give a
# net whose pins did not change a new wire. In run r16 net44054 (94 loads
# over 23 by 37 um, driven by an SLVT BUFx24) kept run r14's pins, cells and
# places but came out of the ECO stage with another wire, and its three far
# pins read 321.6 ps at FF on the ECO's extraction and 321.8 ps at sign-off,
# against 320 ps, where run r14 had read 298.0 ps. Its wire had 1,741
# entries in the route stage's database, after the leaf round's routing and
# after the repair round's edits, and 1,761 after the repair round's routing,
# which had not destroyed it: the router itself routed it again. The slew there is the wire's, so no Vt swap or larger driver
# mends it. repair_design on the same extraction (trial on run r16's routed
# ECO database) put a BUFx16f in series after the BUFx24 of another such net,
# one more stage on 80 data paths, and left net44054 as it was, since it
# judges the nets that it buffers without their wires.
#
# A copy of the driver (same master, every input on the same net) keeps the
# number of stages: the loads are split in two clusters by 2-means, one
# centre held at the driver and the other starting at the farthest load, and
# the copy is placed at the far cluster's centre, where the stage's
# legalization moves it to a free site. Only combinational cells with one
# output are copied; any other driver is listed and left to the finish stage
# and the sign-off.

# Pins over margin times their limit, worst first, from the timer's list of
# the pins nearest their limit; a line that is not known text stops the stage
proc eco_slew_pins {margin} {
  set count 2000
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -max_count $count} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "ECO: report_check_types failed: $message"
  }
  set pins {}
  set listed 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit slew slack verdict]} {
      incr listed
      if {$slew > $margin * $limit} {
        lappend pins [list $pin $limit $slew]
      }
      continue
    }
    error "ECO: unread line in the slew report: $line"
  }
  if {$listed == 0} {
    error "ECO: the timer listed no slew check"
  }
  if {[llength $pins] == $listed} {
    error "ECO: all $listed pins listed are over the slew margin; the list may be cut short"
  }
  return $pins
}

# The centre of an instance's box in database units
proc eco_slew_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Copies the driver of each net with a pin over the margin; returns how many
proc eco_slew_split {margin} {
  set block [ord::get_db_block]
  set copies 0
  set done {}
  foreach entry [eco_slew_pins $margin] {
    lassign $entry pin_name limit slew
    set pin [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "ECO: slew $pin_name $slew ps (limit $limit) is not a cell pin; left alone"
      continue
    }
    set net [$pin getNet]
    if {[dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
      puts "ECO: slew $pin_name $slew ps (limit $limit): net [$net getName] has no single cell driver or reaches a port; left alone"
      continue
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [$inst getMaster]
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      }
    }
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] || $outputs != 1 || [llength $loads] < 2} {
      puts "ECO: slew $pin_name $slew ps (limit $limit): driver [$inst getName] ([$master getName]) is not copied; left alone"
      continue
    }

    # 2-means on the loads' centres, one centre held at the driver
    lassign [eco_slew_centre $inst] dx dy
    set far_x $dx
    set far_y $dy
    set far_distance -1
    foreach load $loads {
      lassign [eco_slew_centre [$load getInst]] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far_x $x
        set far_y $y
      }
    }
    for {set pass 0} {$pass < 10} {incr pass} {
      set far {}
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [eco_slew_centre [$load getInst]] x y
        if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $dx) + abs($y - $dy)} {
          lappend far $load
          incr sum_x $x
          incr sum_y $y
        }
      }
      if {![llength $far]} {
        break
      }
      set far_x [expr {$sum_x / [llength $far]}]
      set far_y [expr {$sum_y / [llength $far]}]
    }
    if {![llength $far] || [llength $far] == [llength $loads]} {
      puts "ECO: slew $pin_name $slew ps (limit $limit): the loads of [$net getName] form one cluster; left alone"
      continue
    }

    set name eco_slew_$copies
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    # The list was read before any copy: its pins that now hang on the copy
    # are judged with the net that they came from
    dict set done [$copy_net getName] 1
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach load $far {
      $load disconnect
      $load connect $copy_net
    }
    set dbu [$block getDbUnitsPerMicron]
    $copy setLocation [expr {$far_x - [$master getWidth] / 2}] [expr {$far_y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    puts [format "ECO: slew %s %.1f ps (limit %.1f): %s (%s) gets the copy %s at (%.1f, %.1f) um for %d of its %d loads" \
      $pin_name $slew $limit [$inst getName] [$master getName] $name \
      [expr {double($far_x) / $dbu}] [expr {double($far_y) / $dbu}] [llength $far] [llength $loads]]
    incr copies
  }
  return $copies
}
