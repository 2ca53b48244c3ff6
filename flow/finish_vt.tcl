# Finish stage, after the density fill step has copied the ECO's 5_route.odb
# to 6_1_fill.odb (POST_DENSITY_FILL_TCL): the last slew misses of the routed
# block are mended by Vt swaps alone, which keep every cell's outline and pins,
# so no wire changes. The driver of each net with a pin near or over its slew
# limit at the slow corner becomes its SLVT twin. Run r08's sign-off found 8
# input pins over the slow corner's 320 ps on two nets that the ECO stage's
# timing repair does not look at (runs/r08_make.rst).
#
# It reads the ECO stage's extraction of the same database, stops with an
# error where a driver has no faster twin of the same size, where a pin stays
# over its limit, or where hold or setup would fail, and writes 6_1_fill.odb.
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

# Clock-gate pads trimmed on the extraction
# The ECO stage pads a clock gate whose branch its extraction reads early with
# an RVT BUFx4 (flow/eco.tcl), and can only estimate the pad's delay before it
# is routed. Run r11's ECO stage estimated +19.4 ps at SS for the delay IDFT's
# gate, and its extraction after the rerouting read +40.3 ps (563.2 to
# 603.5 ps, against 587.4 ps for the free registers); at FF that branch stood
# 28 ps after the free registers, and 30 hold paths into it failed, by up to
# 9.85 ps (runs/r11_make.rst). Each pad here takes the Vt flavour of its own
# outline (RVT, LVT or SLVT) whose branch comes nearest the free registers'
# mean arrival at SS. Where hold at the fast corner still fails into a padded
# branch, the gate itself takes its SLVT twin, which moves the branch earlier
# at both corners, and keeps it only if the branch then stays within
# vt_gate_early of the free registers at SS (the ECO stage's own bar).
set vt_gate_early 12.0
proc vt_clock_group {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      error "finish_vt: the clock of [[$iterm getInst] getName] passes [$inst getName], which has no input A"
    }
    set net [$input getNet]
  }
  return free
}
proc vt_gate_means {} {
  lassign [::clock_arrival::measure clk] name pins means
  set sums {}
  dict for {pin corners} $pins {
    foreach corner {slow fast} {
      if {![dict exists $corners $corner]} {
        error "finish_vt: [get_full_name $pin] has no clock arrival at the $corner corner"
      }
    }
    set group [vt_clock_group [sta::sta_to_db_pin $pin]]
    if {[dict exists $sums $group]} {
      lassign [dict get $sums $group] count slow fast
    } else {
      lassign {0 0.0 0.0} count slow fast
    }
    dict set sums $group [list [incr count] [expr {$slow + [dict get $corners slow]}] [expr {$fast + [dict get $corners fast]}]]
  }
  if {![dict exists $sums free]} {
    error "finish_vt: no free register found on the clock"
  }
  return [dict map {group sum} $sums {
    lassign $sum count slow fast
    list [expr {$slow / $count * 1e12}] [expr {$fast / $count * 1e12}]
  }]
}
proc vt_same_outline {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth] ||
      [$master getHeight] != [[$inst getMaster] getHeight]} {
    error "finish_vt: no $master_name of the same outline for [$inst getName]"
  }
  return $master
}
proc vt_gate_line {label gate means} {
  lassign [dict get $means free] free_slow free_fast
  lassign [dict get $means $gate] gate_slow gate_fast
  puts [format "finish_vt: %s: gate %s %.1f ps at SS, %.1f ps at FF; free registers %.1f ps, %.1f ps" \
    $label $gate $gate_slow $gate_fast $free_slow $free_fast]
  return [expr {$gate_slow - $free_slow}]
}
set padded_gates {}
foreach pad [$block getInsts] {
  if {![string match eco_clkpad_* [$pad getName]]} {
    continue
  }
  set gate ""
  foreach iterm [[[$pad findITerm Y] getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [[$iterm getInst] getName]
    }
  }
  if {$gate eq ""} {
    error "finish_vt: [$pad getName] drives no clock gate"
  }
  set original [[$pad getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $original -> base flavour]} {
    error "finish_vt: [$pad getName] ($original) has no Vt flavour in its name"
  }
  set best ""
  foreach flavour {R L SL} {
    set name ${base}_ASAP7_75t_$flavour
    if {![$pad swapMaster [vt_same_outline $pad $name]]} {
      error "finish_vt: [$pad getName] can't take $name"
    }
    set gap [vt_gate_line "clock pad [$pad getName] as $name" $gate [vt_gate_means]]
    if {$best eq "" || abs($gap) < abs($best_gap)} {
      set best $name
      set best_gap $gap
    }
  }
  if {![$pad swapMaster [vt_same_outline $pad $best]]} {
    error "finish_vt: [$pad getName] can't take $best"
  }
  puts [format "finish_vt: clock pad %s: %s -> %s, gate %s %+.1f ps from the free registers at SS" \
    [$pad getName] $original $best $gate $best_gap]
  if {$best ne $original} {
    lappend swapped [$pad getName]
  }
  lappend padded_gates $gate
}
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
    if {abs($gap) > $vt_gate_early} {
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

# Late port registers
# The tree balances the port registers on the flow's clock wire model, and the
# extraction of the routed tree reads the output framer's latest leaves about
# 10 ps later than that (run r10: +26.9 ps at the estimate, +31.2 ps in the
# clock report and +36.1 ps in the sign-off, against the 30 ps budget). The
# leaf buffer of every port register more than vt_port_late after the mean
# arrival at the slow corner becomes its SLVT twin, which brings its registers
# some 20 ps earlier. This comes ahead of the setup swaps, which then mend the
# paths into those registers.
set vt_port_late 18.0
proc vt_port_registers {} {
  set registers {}
  # The flow's SDC leaves scan_en free, which reaches every scan flop; the
  # functional mode holds it at 0.
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  foreach {ports side} [list $inputs endpoint [all_outputs] startpoint] {
    if {$side eq "endpoint"} {
      set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    }
    foreach path $paths {
      set pin [get_property $path $side]
      if {![$pin is_top_level_port]} {
        dict set registers [get_full_name [$pin instance]] 1
      }
    }
  }
  return [dict keys $registers]
}
proc vt_port_offsets {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means slow]} {
    error "finish_vt: no mean clock arrival at the slow corner"
  }
  set mean [dict get $means slow]
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [get_full_name [$pin instance]] [list [dict get $corners slow] $pin]
  }
  set offsets {}
  foreach register $registers {
    if {![dict exists $arrivals $register]} {
      if {[string match ICG* [get_property [get_cells $register] ref_name]]} {
        continue
      }
      error "finish_vt: port register $register has no clock arrival"
    }
    lassign [dict get $arrivals $register] arrival pin
    dict set offsets $register [list [expr {($arrival - $mean) * 1e12}] $pin]
  }
  return $offsets
}
proc vt_offset_range {offsets} {
  set values {}
  dict for {register entry} $offsets {
    lappend values [lindex $entry 0]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set port_registers [vt_port_registers]
set port_offsets [vt_port_offsets $port_registers]
lassign [vt_offset_range $port_offsets] low high
puts [format "finish_vt: %d port registers, %+.1f to %+.1f ps from the mean arrival at the slow corner" \
  [llength $port_registers] $low $high]
set port_leaves {}
dict for {register entry} $port_offsets {
  lassign $entry offset clock_pin
  if {$offset <= $vt_port_late} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "finish_vt: the clock pin of $register has no single driver"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[lsearch -exact $port_leaves [$inst getName]] >= 0} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
    puts [format "finish_vt: port register %s at %+.1f ps, its leaf %s (%s) has no faster twin" $register $offset [$inst getName] $name]
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
    error "finish_vt: no SLVT twin of the same size for [$inst getName] ($name)"
  }
  puts [format "finish_vt: port register %s at %+.1f ps: leaf %s %s -> %s" $register $offset [$inst getName] $name $twin_name]
  if {![$inst swapMaster $twin]} {
    error "finish_vt: [$inst getName] can't take $twin_name"
  }
  lappend port_leaves [$inst getName]
}
set port_offsets [vt_port_offsets $port_registers]
lassign [vt_offset_range $port_offsets] low high
puts [format "finish_vt: %d port leaves swapped to SLVT; port registers %+.1f to %+.1f ps from the mean arrival" \
  [llength $port_leaves] $low $high]
lappend swapped {*}$port_leaves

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
if {$left ne {}} {
  error "finish_vt: pins still over their slew limit: $left"
}
if {$setup_after < 0 || $hold_after < 0} {
  error "finish_vt: timing fails after the swaps"
}
if {$swapped ne {}} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
