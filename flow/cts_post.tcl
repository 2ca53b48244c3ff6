# After the tree: the SRAM clocks join the register tree, early clock-gate
# branches are delayed to the free registers' latency, and timing is repaired
# against the propagated clock

set block [ord::get_db_block]
set db [ord::get_db]
write_db $::env(RESULTS_DIR)/4_1_tree.odb

set ::clock_tree_built 1
read_sdc $::env(SRSC_FLOW_SDC)
estimate_parasitics -placement

# Register tree group of a clock net: the clock gate above it, or free
proc ::srsc_clock_group {net} {
  global srsc_clock_group_of
  if {[info exists srsc_clock_group_of($net)]} {
    return $srsc_clock_group_of($net)
  }
  set group free
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set group [$inst getName]
    } else {
      set input [$inst findITerm A]
      if {$input ne "NULL" && $input ne "" && [$input getNet] ne "NULL"} {
        set group [::srsc_clock_group [$input getNet]]
      }
    }
  }
  set srsc_clock_group_of($net) $group
  return $group
}

# Clock latency of each register group at one corner, in ps
proc ::srsc_group_latencies {corner} {
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set group sram
    } elseif {[string match ICG* [$master getName]]} {
      continue
    } else {
      set group [::srsc_clock_group [[$inst findITerm CLK] getNet]]
    }
    dict lappend groups $group [expr {[dict get $corners $corner] * 1e12}]
  }
  return $groups
}

# Clock latency of each SRAM at one corner, in ps
proc ::srsc_sram_latencies {corner} {
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      dict set latencies [$inst getName] [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return $latencies
}

proc ::srsc_mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc ::srsc_report_groups {label} {
  dict for {group values} [::srsc_group_latencies slow] {
    puts [format "Clock tree %s: %-60s n %5d min %6.1f mean %6.1f max %6.1f ps" $label $group \
      [llength $values] [tcl::mathfunc::min {*}$values] [::srsc_mean $values] [tcl::mathfunc::max {*}$values]]
  }
}

# A clock buffer of our own ahead of one clock pin
proc ::srsc_clock_buffer {iterm feed master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# SRAM clocks. A leaf buffer sized for its flops slows by about 90 ps at SS
# when an SRAM's clock pin (25 fF) joins it, so each SRAM gets a buffer of its
# own, fed from the net above the leaf buffer of its nearest free flop. A
# gated flop would put the SRAM behind that flop's clock gate.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[::srsc_clock_group [[$inst findITerm CLK] getNet]] eq "free"} {
    lappend flops $inst
  }
}
set sram_buffer [$db findMaster BUFx8_ASAP7_75t_R]
set ::srsc_sram_index {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance inf
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  set leaf_buffer [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  lassign [$nearest getLocation] x y
  $clock_pin connect $feed
  ::srsc_clock_buffer $clock_pin $feed $sram_buffer clkbuf_sram_$index $x $y
  dict set ::srsc_sram_index [$inst getName] $index
  puts "Clock tree: [$inst getName] on [$feed getName], beside [$nearest getName]"
  incr index
}
estimate_parasitics -placement

# The registers around the macro row sit at the end of the longest branches
# (about 740 ps at SS against a mean of 667 on the r04 tree), so an SRAM fed
# there would be clocked late, which costs its read paths setup and its inputs
# hold. An SRAM more than 25 ps later than the free registers' mean moves its
# buffer's input one level up the tree, a round at a time. The buffer moves
# beside the tree buffer that it now shares a net with, so that the tree net
# gains a short stub and the long wire to the macro stays on the SRAM's own
# net; tapped in place, the long stubs slowed the branches below by 30 ps.
# A repeater stays where the buffer was, next to the macro, because the moved
# buffer alone drove that wire into the macro's 25 fF with a slew of 343 ps
# at TT in run r05. It is a BUFx8, since a BUFx4 there left the SRAM pins at
# 72 ps at TT in run r06, over the registers' 60 ps.
set sram_repeater [$db findMaster BUFx8_ASAP7_75t_R]
set ::srsc_sram_repeater {}
for {set round 1} {$round <= 4} {incr round} {
  set target [::srsc_mean [dict get [::srsc_group_latencies slow] free]]
  set moved 0
  dict for {name latency} [::srsc_sram_latencies slow] {
    if {$latency <= $target + 25.0} {
      continue
    }
    set input [[$block findInst clkbuf_sram_[dict get $::srsc_sram_index $name]] findITerm A]
    set parent [[[$input getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$parent getMaster] getName]]} {
      continue
    }
    set above [[$parent findITerm A] getNet]
    if {![dict exists $::srsc_sram_repeater $name]} {
      lassign [[$input getInst] getLocation] x y
      set sram_pin [[$block findInst $name] findITerm clk]
      ::srsc_clock_buffer $sram_pin [$sram_pin getNet] $sram_repeater clkrep_sram_[dict get $::srsc_sram_index $name] $x $y
      dict set ::srsc_sram_repeater $name 1
    }
    $input disconnect
    $input connect $above
    lassign [$parent getLocation] x y
    [$input getInst] setLocation $x $y
    puts [format "Clock tree: %s at %.1f ps moves onto %s" $name $latency [$above getName]]
    incr moved
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
::srsc_report_groups built

# Clock gates. The tree builder balances the gated branches against the free
# registers coarsely, and a branch that comes out early shows up as hold misses
# on every scan link and data path that leaves it (run r06: 595 against 619 ps
# at SS behind the delay IDFT's gates). Such a gate gets delay buffers at its
# clock input, one a round, until its registers' mean latency is within 10 ps
# of the free registers' mean at SS; a BUFx4 adds about 20 ps there.
set pad_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set pads 0
for {set round 1} {$round <= 8} {incr round} {
  set groups [::srsc_group_latencies slow]
  set target [::srsc_mean [dict get $groups free]]
  set padded 0
  dict for {group values} $groups {
    if {$group in {free sram}} {
      continue
    }
    if {[::srsc_mean $values] < $target - 10.0} {
      set gate [$block findInst $group]
      set clock_pin [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      ::srsc_clock_buffer $clock_pin [$clock_pin getNet] $pad_buffer clkpad_$pads $x $y
      incr pads
      incr padded
    }
  }
  puts [format "Clock tree: round %d, free mean %.1f ps, %d gates delayed" $round $target $padded]
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "Clock tree: $pads delay buffers at clock gates"

# Clock-pin slew. The sign-off holds clock pins to 60 ps at TT, where SS reads
# 1.1 to 1.2 times as much. A buffer whose worst clock sink is over 60 ps at
# SS takes the next size up, a round at a time; the SRAMs' repeaters are
# included.
set bigger {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R \
  BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set upsized 0
for {set round 1} {$round <= 3} {incr round} {
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $bigger $master_name]} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > 60.0} {
      $inst swapMaster [$db findMaster [dict get $bigger $master_name]]
      incr resized
    }
  }
  puts [format "Clock tree: slew round %d, %d buffers upsized" $round $resized]
  incr upsized $resized
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "Clock tree: $upsized clock buffers upsized for slew"

# Port registers. The port budgets count from the registers' mean clock
# arrival, and the specification allows the registers at the stream ports
# 30 ps around it. The output framer sits at the east edge, at the end of the
# longest branches, and came up to 40.1 ps after the mean at SS in run r06;
# registers near the root come early instead, down to 42.9 ps before the
# mean in run r08 (a delay IDFT register at a scan chain's end), where the tree
# builder had balanced their leaves against the whole tree and not against
# the window. A leaf buffer whose port registers are on average more than
# 15 ps late takes its input from one level up, which saves one buffer stage
# (about 40 ps at SS). One whose port registers are on average more than
# 10 ps early gets a delay buffer at its input (a BUFx4, about 20 ps at SS). The clock wire model put r06's output registers 13 ps
# earlier than extraction did, which is why the late side keeps more room.
# The sign-off holds every register on a port path to the window, so the
# first and last flop of each scan chain and the reset synchronizer count
# too; scan_en, free in the flow's SDC, would reach every flop and stays out.
# Every start of an output's paths counts, since the synchronizer's second
# stage gates the output stream behind the port registers.
proc ::srsc_port_flops {} {
  set flops {}
  foreach path [find_timing_paths -from [get_ports {s_axis_* scan_in* rst_n}] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      dict set flops [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  foreach path [find_timing_paths -to [get_ports {m_axis_* scan_out*}] -path_delay max -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} {
      dict set flops [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  return [dict keys $flops]
}

proc ::srsc_flop_latencies {corner} {
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
      dict set latencies [$inst getName] [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return $latencies
}

proc ::srsc_report_ports {label port_flops} {
  set latencies [::srsc_flop_latencies slow]
  set mean [::srsc_mean [dict values $latencies]]
  set early {0.0 none}
  set late {0.0 none}
  foreach name $port_flops {
    set offset [expr {[dict get $latencies $name] - $mean}]
    if {$offset < [lindex $early 0]} {
      set early [list $offset $name]
    }
    if {$offset > [lindex $late 0]} {
      set late [list $offset $name]
    }
  }
  puts [format "Clock tree %s: %d port registers, mean %.1f ps, earliest %+.1f ps (%s), latest %+.1f ps (%s)" $label \
    [llength $port_flops] $mean {*}$early {*}$late]
}

set port_flops [::srsc_port_flops]
::srsc_report_ports "port registers as built" $port_flops

# Mean offset of each port leaf from the mean of all flops, at SS
proc ::srsc_port_leaf_offsets {port_flops} {
  set block [ord::get_db_block]
  set latencies [::srsc_flop_latencies slow]
  set mean [::srsc_mean [dict values $latencies]]
  set leaves {}
  foreach name $port_flops {
    set leaf [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
    dict lappend leaves [[$leaf getInst] getName] [dict get $latencies $name]
  }
  set offsets {}
  dict for {leaf values} $leaves {
    dict set offsets $leaf [expr {[::srsc_mean $values] - $mean}]
  }
  return $offsets
}

# A leaf is changed once. A change that leaves it further from the mean than
# before is undone, since one BUFx4 (about 20 to 30 ps) or one stage (about
# 40 ps) can overshoot the window; without that, a leaf went back and forth
# between a delay buffer and the net above it and left unloaded buffers.
set lifted 0
set delayed 0
set undone 0
set settled {}
for {set round 1} {$round <= 4} {incr round} {
  set offsets [::srsc_port_leaf_offsets $port_flops]
  set changes {}
  dict for {leaf offset} $offsets {
    if {[dict exists $settled $leaf]} {
      continue
    }
    set input [[$block findInst $leaf] findITerm A]
    if {$input eq "NULL" || $input eq ""} {
      continue
    }
    set feed [$input getNet]
    if {$offset < -10.0} {
      lassign [[$block findInst $leaf] getLocation] x y
      ::srsc_clock_buffer $input $feed $pad_buffer clkpad_$pads $x $y
      dict set changes $leaf [list delayed clkpad_$pads $feed $offset]
      incr pads
    } elseif {$offset > 15.0} {
      set parent [[$feed getFirstOutput] getInst]
      if {![string match BUF* [[$parent getMaster] getName]]} {
        continue
      }
      $input disconnect
      $input connect [[$parent findITerm A] getNet]
      dict set changes $leaf [list lifted [$parent getName] $feed $offset]
    }
  }
  if {[dict size $changes] == 0} {
    break
  }
  estimate_parasitics -placement
  set offsets [::srsc_port_leaf_offsets $port_flops]
  set reverted 0
  dict for {leaf change} $changes {
    lassign $change kind buffer feed before
    dict set settled $leaf 1
    set after [dict get $offsets $leaf]
    if {abs($after) < abs($before)} {
      puts [format "Clock tree: port leaf %s %s (%s), %+.1f to %+.1f ps" $leaf $kind $buffer $before $after]
      if {$kind eq "delayed"} {
        incr delayed
      } else {
        incr lifted
      }
      continue
    }
    set input [[$block findInst $leaf] findITerm A]
    $input disconnect
    $input connect $feed
    if {$kind eq "delayed"} {
      set pad [$block findInst $buffer]
      set pad_net [[$pad findITerm Y] getNet]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
    }
    puts [format "Clock tree: port leaf %s not %s, %+.1f ps would become %+.1f ps" $leaf $kind $before $after]
    incr undone
    incr reverted
  }
  if {$reverted > 0} {
    estimate_parasitics -placement
  }
}
puts "Clock tree: $lifted port leaf buffers fed from one level up, $delayed delay buffers ahead of port leaves, $undone changes undone"

detailed_placement
estimate_parasitics -placement
::srsc_report_groups balanced
::srsc_report_ports "port registers balanced" $port_flops

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair: setup, then hold with the flow's margin. The constraints are read
# again first, since the port budgets count from the register nearest the
# mean arrival, which the corrections above have moved.
read_sdc $::env(SRSC_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

::srsc_report_groups repaired
::srsc_report_ports "port registers repaired" $port_flops
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
