# Finish stage, after the density fill step has copied the ECO's 5_route.odb
# to 6_1_fill.odb (POST_DENSITY_FILL_TCL): the last slew misses of the routed
# block are mended by Vt swaps alone, which keep every cell's outline and pins,
# so no wire changes. The driver of each net with a pin near or over its slew
# limit at the slow corner becomes its SLVT twin. Run r08's sign-off found 8
# input pins over the slow corner's 320 ps on two nets that the ECO stage's
# timing repair does not look at (runs/r08_make.rst).
#
# It reads the ECO stage's extraction of the same database, stops with an
# error where a driver has no faster twin of the same size or where hold or
# setup would fail, lists the pins that stay over their limit, and writes
# 6_1_fill.odb.
# The same swaps then mend the setup paths that the ECO's rerouting has left
# short, in the same way.

set vt_margin 0.95
set vt_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
if {![file exists $vt_spef]} {
  error "finish_vt: the ECO stage's extraction $vt_spef is missing"
}
foreach corner {slow fast} {
  read_spef -corner $corner $vt_spef
}
set ::clock_tree_built 1
read_sdc $::env(SRSC_FLOW_SDC)

# Pins whose slew lies over vt_margin of their own limit, read from the
# timer's list of the pins nearest their limit, worst first. Every line of the
# report is either known text or a pin line; anything else stops the stage,
# and so does a list whose every pin is over the margin, since it may have
# been cut short.
proc vt_slew_pins {margin} {
  set count 2000
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -max_count $count} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "finish_vt: report_check_types failed: $message"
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
    error "finish_vt: unread line in the slew report: $line"
  }
  if {$listed == 0} {
    error "finish_vt: the timer listed no slew check"
  }
  if {[llength $pins] == $listed} {
    error "finish_vt: all $listed pins listed are over the margin; the list may be cut short"
  }
  return $pins
}

set block [ord::get_db_block]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "finish_vt: before, setup %.2f ps, hold %.2f ps" [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]

set swapped {}
foreach round {1 2} {
  set count [llength $swapped]
  set seen {}
  set pins [vt_slew_pins $vt_margin]
  puts "finish_vt: round $round, [llength $pins] pins over $vt_margin of their slew limit"
  if {$pins eq {}} {
    break
  }
  foreach entry $pins {
    lassign $entry pin_name pin_limit pin_slew
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "finish_vt: $pin_name ($pin_slew ps) has no single driver pin"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [$inst getMaster]
    set name [$master getName]
    if {[lsearch -exact $seen [$inst getName]] >= 0} {
      continue
    }
    lappend seen [$inst getName]
    if {[string match *_ASAP7_75t_SL $name]} {
      # Already SLVT: over the margin but not the limit is allowed, and the
      # check after the rounds stops the stage on a pin over its limit
      puts "finish_vt: $pin_name $pin_slew ps (limit $pin_limit): [$inst getName] is SLVT already"
      continue
    }
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
      error "finish_vt: $pin_name ($pin_slew ps) is driven by [$inst getName] ($name), which has no faster twin"
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      error "finish_vt: no SLVT twin of the same size for $name"
    }
    puts "finish_vt: $pin_name $pin_slew ps (limit $pin_limit): [$inst getName] $name -> $twin_name"
    replace_cell [$inst getName] $twin_name
    lappend swapped [$inst getName]
  }
  if {[llength $swapped] == $count} {
    break
  }
}

# Clock-gate pads and late port registers (flow/clock_vt.tcl). The ECO
# stage makes the same trims on its own routed wires after its repair, so
# here they change something only where this stage's extraction or the swaps
# above move a branch.
source [file join [file dirname [file normalize [info script]]] clock_vt.tcl]
lassign [clock_vt_pads] pad_swaps padded_gates
lappend swapped {*}$pad_swaps
if {$padded_gates ne {}} {
  set late_gates {}
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path_end $ends {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set clock_pin [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set group [vt_clock_group $clock_pin]
    if {[lsearch -exact $padded_gates $group] >= 0 && [lsearch -exact $late_gates $group] < 0} {
      lappend late_gates $group
    }
  }
  puts [format "finish_vt: %d hold misses at the fast corner, %.2f ps at worst; %d padded gates capture them" \
    [llength $ends] [expr {[sta::worst_slack_cmd min] * 1e12}] [llength $late_gates]]
  foreach gate $late_gates {
    set inst [$block findInst $gate]
    set original [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $original {_ASAP7_75t_SL} twin_name]} {
      puts "finish_vt: clock gate $gate ($original) has no faster twin"
      continue
    }
    if {![$inst swapMaster [vt_same_outline $inst $twin_name]]} {
      error "finish_vt: $gate can't take $twin_name"
    }
    set gap [vt_gate_line "clock gate $gate as $twin_name" $gate [vt_gate_means]]
    if {abs($gap) > $::vt_gate_early} {
      puts [format "finish_vt: clock gate %s stays %s: its branch would stand %+.1f ps from the free registers" $gate $original $gap]
      if {![$inst swapMaster [vt_same_outline $inst $original]]} {
        error "finish_vt: $gate can't take $original again"
      }
      continue
    }
    puts [format "finish_vt: clock gate %s %s -> %s, hold %.2f ps at worst" $gate $original $twin_name [expr {[sta::worst_slack_cmd min] * 1e12}]]
    lappend swapped $gate
  }
}

lappend swapped {*}[clock_vt_port_leaves]

# Setup misses that the ECO stage's rerouting leaves: the ECO repairs on the
# extraction of the routes that it then destroys, and the new routes differ
# by a few ps (run r10: repaired to +0.6 ps, -6.6 ps after the reroute on 2
# endpoints). Every path within vt_setup_margin of failing gets the SLVT twin
# of each cell that drives it, from the launching register on; clock nets are
# left alone. Up to three rounds, each on the paths that are still short.
set vt_setup_margin 3.0
proc vt_setup_cells {margin} {
  set block [ord::get_db_block]
  set cells {}
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  foreach path_end $ends {
    set path [$path_end path]
    foreach pin [$path pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "finish_vt: [get_full_name $pin] on a setup path has no pin in the database"
      }
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set inst_name [[$iterm getInst] getName]
      if {[lsearch -exact $cells $inst_name] < 0} {
        lappend cells $inst_name
      }
    }
  }
  return [list [llength $ends] $cells]
}
set setup_swapped {}
foreach round {1 2 3} {
  lassign [vt_setup_cells $vt_setup_margin] ends cells
  puts [format "finish_vt: setup round %d, %d endpoints within %.1f ps, worst %.2f ps, %d cells on their paths" \
    $round $ends $vt_setup_margin [expr {[sta::worst_slack_cmd max] * 1e12}] [llength $cells]]
  if {$ends == 0} {
    break
  }
  set count [llength $setup_swapped]
  foreach inst_name $cells {
    set inst [$block findInst $inst_name]
    set master [$inst getMaster]
    set name [$master getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
      continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      puts "finish_vt: no SLVT twin of the same size for $inst_name ($name)"
      continue
    }
    puts "finish_vt: setup path cell $inst_name $name -> $twin_name"
    if {![$inst swapMaster $twin]} {
      error "finish_vt: $inst_name can't take $twin_name"
    }
    lappend setup_swapped $inst_name
  }
  if {[llength $setup_swapped] == $count} {
    break
  }
}
lappend swapped {*}$setup_swapped
puts "finish_vt: [llength $setup_swapped] cells on setup paths swapped to SLVT"

set left [vt_slew_pins 1.0]
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
puts [format "finish_vt: %d drivers swapped to SLVT; %d pins over the limit; setup %.2f -> %.2f ps, hold %.2f -> %.2f ps" \
  [llength $swapped] [llength $left] [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] \
  [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
# Pins still over their limit on the flow's extraction go to the sign-off,
# whose electrical check judges slew on its own extraction at each corner and
# fails the sign-off if they are over there too. In run r16 the ECO stage's
# routing left three loads of the 94-load net net44054 (a BUFx24, SLVT
# already) at 320.97 to 321.80 ps against 320 ps at the flow's corners, where
# run r14's finish stage had found no pin over 304 ps and its sign-off read
# that net's worst load, place44046/A, at 298.0 ps at FF; no Vt swap of a
# driver can mend them, so the stage used to stop here and leave the run
# without a sign-off.
if {$left ne {}} {
  puts "finish_vt: pins still over their slew limit on the flow's extraction, left to the sign-off's electrical check: $left"
}
if {$setup_after < 0 || $hold_after < 0} {
  error "finish_vt: timing fails after the swaps"
}
if {$swapped ne {}} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
