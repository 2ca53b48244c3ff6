# Clock insertion delay, skew and clock budgets of a srsc database at one corner, in openroad.
# scripts/clock_report.sh runs it once for each corner and merges the lines.
#   CLOCK_ODB=... CLOCK_CORNER=slow CLOCK_LIBS="..." [CLOCK_SPEF=...] \
#     openroad -no_splash -exit scripts/clock_report.tcl
#
# A register's latency is the midpoint of the early and late arrival of its
# active clock edge, derates included, which is how the SDC's own procedure counts the
# mean arrival that the port budgets start from.

set root [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
set failures {}

proc stop {reason} {
  puts "CLOCK corner=$::corner verdict=fail reason=\"$reason\""
  exit 1
}

proc fail {reason} {
  lappend ::failures $reason
}

if {$corner eq ""} {
  set corner none
  stop "CLOCK_CORNER is not set"
}
if {![info exists ::env(CLOCK_ODB)] || ![file readable $::env(CLOCK_ODB)]} {
  stop "no readable database in CLOCK_ODB"
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

# Libraries of this corner only
if {![info exists ::env(CLOCK_LIBS)] || [llength $::env(CLOCK_LIBS)] == 0} {
  stop "no Liberty files given in CLOCK_LIBS"
}
if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach library $::env(CLOCK_LIBS) {
  if {![file readable $library]} {
    stop "Liberty file $library can't be read"
  }
  if {[catch {read_liberty -corner $corner $library} message]} {
    stop "Liberty file $library can't be read ($message)"
  }
}

# Database
if {[catch {read_db $::env(CLOCK_ODB)} message]} {
  stop "database $::env(CLOCK_ODB) can't be read ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "database $::env(CLOCK_ODB) holds no block"
}

# Every cell with signal pins needs a timing model at this corner. Taps and
# other supply-only cells have none.
set unmodelled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[sta::find_liberty_cell [$master getName]] ne "NULL"} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      dict incr unmodelled [$master getName]
      break
    }
  }
}
if {[dict size $unmodelled]} {
  stop "no Liberty model at this corner for [join [dict keys $unmodelled] {, }]"
}

# Constraints. With clock_tree_built set, the SDC's own procedure propagates the clock.
set ::clock_tree_built 1
if {[catch {read_sdc $root/constraints/srsc_func.sdc} message]} {
  stop "constraints/srsc_func.sdc can't be read ($message)"
}

# Parasitics, after the SDC's loads
if {$spef ne ""} {
  if {![file readable $spef]} {
    stop "SPEF $spef can't be read"
  }
  if {[catch {read_spef $spef} message] || $message eq "0"} {
    stop "SPEF $spef can't be read ($message)"
  }
  puts "CLOCK corner=$corner parasitics=spef file=$spef"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "CLOCK corner=$corner parasitics=estimated source=placement clock_wire=M5"
}

# Clock
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  stop "constraints/srsc_func.sdc defines no clock clk"
}
if {![get_property $clock is_propagated]} {
  stop "the clock is ideal"
}
set ps_per_unit [expr {[sta::time_ui_sta 1] * 1e12}]

# Latency at every register clock pin
set latencies [::clock_arrival::latencies]
set measured {}
if {[dict exists $latencies clk]} {
  dict for {pin corners} [dict get $latencies clk] {
    if {[dict exists $corners $corner]} {
      dict set measured [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
    }
  }
}

# Clock source of a net: the nearest clock gate above it and the number of
# buffers and inverters between the net and the clk port
set sources {}
set tree_drivers {}
proc clock_source {net} {
  global sources tree_drivers
  set name [get_full_name $net]
  if {[dict exists $sources $name]} {
    return [dict get $sources $name]
  }

  set driver ""
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set driver $pin
    }
  }
  $pins finish
  if {$driver eq ""} {
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
      error "clock net $name has no driver"
    }
    if {[get_full_name $port] ne "clk"} {
      error "clock net $name comes from port [get_full_name $port]"
    }
    set result [list "" 0]
  } else {
    dict set tree_drivers [get_full_name $driver] $name
    set inst [$driver instance]
    set gate [get_property $inst is_clock_gate]
    if {!$gate && ![get_property $inst is_buffer] && ![get_property $inst is_inverter]} {
      error "clock net $name is driven by [get_full_name $inst] ([get_property $inst ref_name]), neither a buffer, an inverter nor a clock gate"
    }
    set input ""
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_property $pin direction] eq "input" && (!$gate || [get_property $pin is_clock])} {
        set input $pin
      }
    }
    $pins finish
    if {$input eq "" || [$input net] eq "NULL" || [$input net] eq ""} {
      error "clock input of [get_full_name $inst] is not connected"
    }
    lassign [clock_source [$input net]] above buffers
    if {$gate} {
      set result [list [get_full_name $inst] $buffers]
    } else {
      set result [list $above [expr {$buffers + 1}]]
    }
  }
  dict set sources $name $result
  return $result
}

# Groups: each clock gate's registers, the free registers, the SRAMs
set groups {}
set slews {}
set by_instance {}
set unclocked {}
set unbuffered {}
set untraced {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [$pin instance]
  set net [$pin net]
  if {![dict exists $measured $name] || [llength [get_property $pin clocks]] == 0 || $net eq "NULL" || $net eq ""} {
    lappend unclocked $name
    continue
  }
  if {[catch {clock_source $net} source]} {
    dict incr untraced $source
    continue
  }
  lassign $source gate buffers
  if {$buffers == 0} {
    lappend unbuffered $name
  }

  set slew [expr {[get_property $pin slew_max] * $ps_per_unit}]
  dict set slews $name $slew
  dict set by_instance [get_full_name $inst] $name
  dict lappend groups all $name
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    dict lappend groups sram $name
  } else {
    dict lappend groups flops $name
    dict lappend groups [expr {$gate eq "" ? "free" : "gate:$gate"}] $name
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins are unclocked, such as [join [lrange $unclocked 0 2] {, }]"
}
dict for {reason count} $untraced {
  fail "$count register clock pins can't be traced to the port: $reason"
}
if {[llength $unbuffered]} {
  fail "[llength $unbuffered] register clock pins are reached from the clk port without a buffer, such as [join [lrange $unbuffered 0 2] {, }]: no clock tree is built"
}

# Parasitics of the tree: every net from the port to the registers annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed 0
set stated 0
set bare {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr stated $count
  } elseif {[regexp {^\S+$} $line]} {
    incr listed
    if {[dict exists $tree_drivers $line]} {
      lappend bare [dict get $tree_drivers $line]
    }
  } else {
    fail "unexpected line in the parasitic annotation report: $line"
  }
}
if {$listed != $stated} {
  fail "the parasitic annotation report lists $listed drivers but counts $stated"
}
if {[llength $bare]} {
  fail "[llength $bare] clock nets have no parasitics, such as [join [lrange $bare 0 2] {, }]"
}

# Port registers: the ends of the paths from every input but the clock and
# the starts of the paths to every output, scan-chain ends included. An output
# has paths from its own register and from the reset synchronizer's second
# stage, which gates the output stream, so every start is taken, not only the
# worst. rst_n reaches the outputs through that stage's clear and is no register.
foreach {group side} {input endpoint output startpoint} {
  if {$group eq "input"} {
    set ports [all_inputs -no_clocks]
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ports [all_outputs]
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint]
  }
  set registers {}
  set strays {}
  foreach path $paths {
    set pin [get_property $path $side]
    if {$group eq "output" && [$pin is_top_level_port] && [get_full_name $pin] eq "rst_n"} {
      continue
    }
    if {![$pin is_top_level_port] && [dict exists $by_instance [get_full_name [$pin instance]]]} {
      dict set registers [dict get $by_instance [get_full_name [$pin instance]]] 1
    } else {
      lappend strays [get_full_name $pin]
    }
  }
  if {[llength $strays]} {
    fail "[llength $strays] paths of the $group ports have no measured register at their $side, such as [join [lrange $strays 0 2] {, }]"
  }
  dict set groups $group [dict keys $registers]
}

# Mean arrival that the port budgets count from (flops, SRAMs left out)
if {[catch {expr {[mean_clock_arrival clk] * $ps_per_unit}} mean]} {
  stop "the mean clock arrival can't be computed ($mean)"
}
if {$mean <= 0.0} {
  fail "the mean clock arrival is $mean ps"
}

# Sections that must not be empty
foreach group {all flops free sram input output} {
  if {![dict exists $groups $group] || [llength [dict get $groups $group]] == 0} {
    fail "group $group has no registers"
  }
}
if {![llength [lsearch -all -glob [dict keys $groups] gate:*]]} {
  fail "no register is behind a clock gate"
}

# Figures of each group
set order [concat {all flops free} [lsort -dictionary [lsearch -all -inline -glob [dict keys $groups] gate:*]] {sram input output}]
foreach group $order {
  if {![dict exists $groups $group] || [llength [dict get $groups $group]] == 0} continue
  set values {}
  set largest 0.0
  foreach name [dict get $groups $group] {
    lappend values [dict get $measured $name]
    set largest [expr {max($largest, [dict get $slews $name])}]
  }
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [expr {[tcl::mathop::+ {*}$values] / $count}]
  set line [format "CLOCK corner=%s group=%s n=%d min=%.1f mean=%.1f max=%.1f skew=%.1f slew=%.1f" \
    $corner $group $count $low $average $high [expr {$high - $low}] $largest]
  if {$group in {input output}} {
    append line [format " offset_min=%.1f offset_max=%.1f" [expr {$low - $mean}] [expr {$high - $mean}]]
  }
  puts $line
}
puts [format "CLOCK corner=%s mean_arrival=%.1f" $corner $mean]

# Largest clock-pin transition
set worst ""
dict for {name slew} $slews {
  if {$worst eq "" || $slew > [dict get $slews $worst]} {
    set worst $name
  }
}
if {$worst ne ""} {
  puts [format "CLOCK corner=%s max_slew=%.1f pin=%s" $corner [dict get $slews $worst] $worst]
} else {
  fail "no clock-pin transition was measured"
}

# Budgets. A corner whose measurement failed is not judged, because its
# figures are not valid.
set port_budget 30.0
set slew_budget 60.0
set judged [expr {[llength $failures] == 0}]

# Port registers against the mean arrival, at every corner
foreach group {input output} {
  if {!$judged} {
    puts "CLOCK corner=$corner budget=port_skew group=$group verdict=unjudged"
    continue
  }
  set worst ""
  set over 0
  foreach name [dict get $groups $group] {
    set offset [expr {[dict get $measured $name] - $mean}]
    if {abs($offset) > $port_budget} {
      incr over
    }
    if {$worst eq "" || abs($offset) > abs($worst_offset)} {
      set worst $name
      set worst_offset $offset
    }
  }
  set count [llength [dict get $groups $group]]
  puts [format "CLOCK corner=%s budget=port_skew group=%s value=%+.1f limit=%.1f over=%d n=%d pin=%s verdict=%s" \
    $corner $group $worst_offset $port_budget $over $count $worst [expr {$over ? "fail" : "pass"}]]
  if {$over} {
    fail [format "port skew budget missed by the %s registers, %+.1f ps from the mean arrival at %s against %.0f ps (%d of %d registers over)" \
      $group $worst_offset $worst $port_budget $over $count]
  }
}

# Clock-pin slew of registers and SRAMs, at the typical corner only
if {$corner eq "typical"} {
  foreach {group kind} {flops register sram SRAM} {
    if {!$judged} {
      puts "CLOCK corner=$corner budget=clock_slew group=$group verdict=unjudged"
      continue
    }
    set worst ""
    set over 0
    foreach name [dict get $groups $group] {
      set slew [dict get $slews $name]
      if {$slew > $slew_budget} {
        incr over
      }
      if {$worst eq "" || $slew > [dict get $slews $worst]} {
        set worst $name
      }
    }
    set count [llength [dict get $groups $group]]
    set value [dict get $slews $worst]
    puts [format "CLOCK corner=%s budget=clock_slew group=%s value=%.1f limit=%.1f over=%d n=%d pin=%s verdict=%s" \
      $corner $group $value $slew_budget $over $count $worst [expr {$over ? "fail" : "pass"}]]
    if {$over} {
      fail [format "clock slew budget missed by the %s clock pins, %.1f ps at %s against %.0f ps (%d of %d pins over)" \
        $kind $value $worst $slew_budget $over $count]
    }
  }
}

# Verdict of this corner
foreach reason $failures {
  puts "CLOCK corner=$corner verdict=fail reason=\"$reason\""
}
if {[llength $failures]} {
  exit 1
}
puts "CLOCK corner=$corner verdict=pass"
