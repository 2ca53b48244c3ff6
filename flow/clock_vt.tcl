# Clock Vt trims on an extracted routed block, shared by the ECO stage
# (flow/eco_repair.tcl) and the finish stage (flow/finish_vt.tcl). The ECO
# stage swaps the late port leaves ahead of its one timing repair; once that
# repair is routed, it makes both trims on its own extraction and repairs no
# more. The finish stage makes them again on its own extraction. They change
# only Vt flavours of clock cells of the same outline, so no wire changes.
# The caller has read the parasitics and the constraints.

# Clock-gate pads
# The ECO stage pads a clock gate whose branch its extraction reads early with
# an RVT BUFx4 (flow/eco_repair.tcl), and can only estimate the pad's delay before it
# is routed. Run r11's ECO stage estimated +19.4 ps at SS for the delay IDFT's
# gate, and its extraction after the rerouting read +40.3 ps (563.2 to
# 603.5 ps, against 587.4 ps for the free registers); at FF that branch stood
# 28 ps after the free registers, and 30 hold paths into it failed, by up to
# 9.85 ps (runs/r11_make.rst). Each pad here takes the Vt flavour of its own
# outline (RVT, LVT or SLVT) whose branch comes nearest the free registers'
# mean arrival at SS. Where hold at the fast corner still fails into a padded
# branch, the finish stage gives the gate itself its SLVT twin, which moves the
# branch earlier at both corners, and keeps it only if the branch then stays
# within vt_gate_early of the free registers at SS (the ECO stage's own bar).
set ::vt_gate_early 12.0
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
      error "clock_vt: the clock of [[$iterm getInst] getName] passes [$inst getName], which has no input A"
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
        error "clock_vt: [get_full_name $pin] has no clock arrival at the $corner corner"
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
    error "clock_vt: no free register found on the clock"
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
    error "clock_vt: no $master_name of the same outline for [$inst getName]"
  }
  return $master
}
proc vt_gate_line {label gate means} {
  lassign [dict get $means free] free_slow free_fast
  lassign [dict get $means $gate] gate_slow gate_fast
  puts [format "clock_vt: %s: gate %s %.1f ps at SS, %.1f ps at FF; free registers %.1f ps, %.1f ps" \
    $label $gate $gate_slow $gate_fast $free_slow $free_fast]
  return [expr {$gate_slow - $free_slow}]
}
proc clock_vt_pads {} {
  set block [ord::get_db_block]
  set swapped {}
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
      error "clock_vt: [$pad getName] drives no clock gate"
    }
    set original [[$pad getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $original -> base flavour]} {
      error "clock_vt: [$pad getName] ($original) has no Vt flavour in its name"
    }
    set best ""
    foreach flavour {R L SL} {
      set name ${base}_ASAP7_75t_$flavour
      if {![$pad swapMaster [vt_same_outline $pad $name]]} {
        error "clock_vt: [$pad getName] can't take $name"
      }
      set gap [vt_gate_line "clock pad [$pad getName] as $name" $gate [vt_gate_means]]
      if {$best eq "" || abs($gap) < abs($best_gap)} {
        set best $name
        set best_gap $gap
      }
    }
    if {![$pad swapMaster [vt_same_outline $pad $best]]} {
      error "clock_vt: [$pad getName] can't take $best"
    }
    puts [format "clock_vt: clock pad %s: %s -> %s, gate %s %+.1f ps from the free registers at SS" \
      [$pad getName] $original $best $gate $best_gap]
    if {$best ne $original} {
      lappend swapped [$pad getName]
    }
    lappend padded_gates $gate
  }
  return [list $swapped $padded_gates]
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
set ::vt_port_late 18.0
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
      set paths [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint]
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
    error "clock_vt: no mean clock arrival at the slow corner"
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
      error "clock_vt: port register $register has no clock arrival"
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

proc clock_vt_port_leaves {} {
  set port_registers [vt_port_registers]
  set port_offsets [vt_port_offsets $port_registers]
  lassign [vt_offset_range $port_offsets] low high
  puts [format "clock_vt: %d port registers, %+.1f to %+.1f ps from the mean arrival at the slow corner" \
    [llength $port_registers] $low $high]
  set port_leaves {}
  dict for {register entry} $port_offsets {
    lassign $entry offset clock_pin
    if {$offset <= $::vt_port_late} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "clock_vt: the clock pin of $register has no single driver"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[lsearch -exact $port_leaves [$inst getName]] >= 0} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
      puts [format "clock_vt: port register %s at %+.1f ps, its leaf %s (%s) has no faster twin" $register $offset [$inst getName] $name]
      continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
      error "clock_vt: no SLVT twin of the same size for [$inst getName] ($name)"
    }
    puts [format "clock_vt: port register %s at %+.1f ps: leaf %s %s -> %s" $register $offset [$inst getName] $name $twin_name]
    if {![$inst swapMaster $twin]} {
      error "clock_vt: [$inst getName] can't take $twin_name"
    }
    lappend port_leaves [$inst getName]
  }
  set port_offsets [vt_port_offsets $port_registers]
  lassign [vt_offset_range $port_offsets] low high
  puts [format "clock_vt: %d port leaves swapped to SLVT; port registers %+.1f to %+.1f ps from the mean arrival" \
    [llength $port_leaves] $low $high]
  return $port_leaves
}
