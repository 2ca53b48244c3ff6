# Floorplan and scan targets of a placed srsc, checked in openroad:
#   SRSC_ODB=... SRSC_RESULTS=... SRSC_CONFIG=flow/config.mk SRSC_MACROS=flow/macros.tcl \
#     openroad -exit scripts/check_floorplan.tcl
# SRSC_RESULTS holds the flow's 1_synth.odb, against which utilization is counted.
# The flow's settings are read from SRSC_CONFIG and the stage files it includes.

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

read_db $::env(SRSC_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / $::dbu}]
}

# Flow settings
set config [read [open $::env(SRSC_CONFIG)]]
foreach part [regexp -all -inline -line {^include \$\(FLOW_DIR\)/(\S+)} $config] {
  if {[string match *.mk $part] && ![string match include* $part]} {
    append config "\n" [read [open [file join [file dirname $::env(SRSC_CONFIG)] $part]]]
  }
}
proc setting {name} {
  if {![regexp -line "^\\s*export\\s+$name\\s*\\??:?=\\s*(\\S+)" $::config -> value]} {
    fail "$::env(SRSC_CONFIG) does not set $name"
    return ""
  }
  return $value
}

# Utilization at the floorplan: synthesized cells and macros over the core, 46%
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SRSC_RESULTS)/1_synth.odb
set area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $area / $core_area}]
if {abs($utilization - 46.0) > 0.5} {
  fail [format "utilization %.2f%%, not 46%% within 0.5" $utilization]
} else {
  pass [format "utilization %.2f%% (%.1f um2 of cells and macros in %.1f um2)" $utilization $area $core_area]
}

# Outline 2:1, wider west to east
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 2.0) > 0.002} {
  fail [format "die %.3f x %.3f um is %.4f:1, not 2:1" [um [$die dx]] [um [$die dy]] $aspect]
} else {
  pass [format "die %.3f x %.3f um, 2:1" [um [$die dx]] [um [$die dy]]]
}

# Macro row: set A MY and set B R0 in each bank, banks 0 to 3 from west to east,
# vertically centred, west of centre by the front end's share of the free area
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_set_([ab])\.} [$inst getName] -> bank set]} {
    fail "macro [$inst getName] is not a corner-turn SRAM"
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$box xMin] $bank $set $inst]
  set wanted [expr {$set eq "a" ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    fail "bank $bank set $set is [$inst getOrient], not $wanted"
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set core_centre [expr {([$core yMin] + [$core yMax]) / 2.0}]
  if {abs($centre - $core_centre) > 1.08 * $dbu} {
    fail [format "bank $bank set $set is centred at y %.3f, the core at %.3f" [um $centre] [um $core_centre]]
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] SRAMs, not 8"
} else {
  set macros [lsort -integer -index 0 $macros]
  set order [lmap macro $macros {string cat [lindex $macro 1] [lindex $macro 2]}]
  if {$order ne {0a 0b 1a 1b 2a 2b 3a 3b}} {
    fail "macro order west to east is $order"
  }
  for {set index 0} {$index < 7} {incr index} {
    set gap [um [expr {[[[lindex $macros [expr {$index + 1}] 3] getBBox] xMin] - [[[lindex $macros $index 3] getBBox] xMax]}]]
    set wanted [expr {$index % 2 == 0 ? 10.0 : 4.0}]
    if {abs($gap - $wanted) > 0.5} {
      fail [format "gap of %.3f um after %s, not %.1f" $gap [lindex $order $index] $wanted]
    }
  }
  set row_west [[[lindex $macros 0 3] getBBox] xMin]
  set row_east [[[lindex $macros 7 3] getBBox] xMax]
  set macro_area 0.0
  foreach macro $macros {
    set box [[lindex $macro 3] getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  if {![regexp -line {^set front_share (\S+)} [read [open $::env(SRSC_MACROS)]] -> share]} {
    fail "$::env(SRSC_MACROS) sets no front_share"
    set share 0
  }
  set west_width [expr {$share * ($core_area - $macro_area) / [um [$core dy]]}]
  set offset [expr {[um $row_west] - [um [$core xMin]]}]
  if {($row_west + $row_east) / 2.0 >= ([$core xMin] + [$core xMax]) / 2.0} {
    fail "the macro row is not west of the core's centre"
  } elseif {abs($offset - $west_width) > 0.06} {
    fail [format "the macro row starts %.3f um into the core, the front end's share %s asks %.3f" $offset $share $west_width]
  } else {
    pass [format "macro row x %.3f to %.3f, %.3f um into the core (share %s), centred vertically" [um $row_west] [um $row_east] $offset $share]
  }
}

# Keep-outs: no row within the halo of a macro
set halo_x [expr {[setting MACRO_ROWS_HALO_X] * $dbu}]
set halo_y [expr {[setting MACRO_ROWS_HALO_Y] * $dbu}]
set intrusions 0
foreach macro $macros {
  set box [[lindex $macro 3] getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo_x && [$row_box xMin] < [$box xMax] + $halo_x
        && [$row_box yMax] > [$box yMin] - $halo_y && [$row_box yMin] < [$box yMax] + $halo_y} {
      incr intrusions
    }
  }
}
if {$intrusions || $halo_x <= 0 || $halo_y <= 0} {
  fail "$intrusions rows reach into the macros' keep-outs"
} else {
  pass "keep-outs of [um $halo_x] by [um $halo_y] um around every macro"
}

# Pins: edge, layer and bit order
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    fail "port $name has no pin"
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {[$box xMin] <= [$::die xMin] ? "west" : [$box xMax] >= [$::die xMax] ? "east" :
    [$box yMin] <= [$::die yMin] ? "south" : [$box yMax] >= [$::die yMax] ? "north" : "inside"}]
  return [list $edge [[$box getTechLayer] getName] $x $y]
}
foreach {prefix edge layer} {s_axis west M4 m_axis east M4} {
  set last_y -1
  for {set bit 0} {$bit < 64} {incr bit} {
    lassign [pin_place "${prefix}_tdata\[$bit\]"] pin_edge pin_layer x y
    if {$pin_edge ne $edge || $pin_layer ne $layer} {
      fail "${prefix}_tdata\[$bit\] is on the $pin_edge edge on $pin_layer"
    }
    if {$y <= $last_y} {
      fail "${prefix}_tdata\[$bit\] is not north of bit [expr {$bit - 1}]"
    }
    set last_y $y
  }
  foreach name {tvalid tuser tlast} {
    lassign [pin_place ${prefix}_$name] pin_edge pin_layer x y
    if {$pin_edge ne $edge || $pin_layer ne $layer || $y <= $last_y || $y - $last_y > 4 * $dbu} {
      fail "${prefix}_$name is not on the $edge edge next to the bus"
    }
  }
  pass "${prefix}_* on the $edge edge on $layer, bit 0 southmost"
}
lassign [pin_place clk] pin_edge pin_layer clock_x
if {$pin_edge ne "south" || abs($clock_x - ([$die xMin] + [$die xMax]) / 2) > 2 * $dbu} {
  fail "clk is not in the middle of the south edge"
}
set south [list rst_n scan_en {*}[lmap bit {0 1 2 3 4 5 6 7} {string cat "scan_in\[$bit\]"}] {*}[lmap bit {0 1 2 3 4 5 6 7} {string cat "scan_out\[$bit\]"}]]
foreach name $south {
  lassign [pin_place $name] pin_edge pin_layer x
  if {$pin_edge ne "south" || $pin_layer ne "M5" || abs($x - $clock_x) > 20 * $dbu} {
    fail "$name is not on the south edge on M5 within 20 um of clk"
  }
}
pass "clk, rst_n, scan_en, scan_in and scan_out on the south edge around its middle"

# Routing layers: M1 to M7 for signals
set top_layer [setting MAX_ROUTING_LAYER]
if {$top_layer ne "M7"} {
  fail "MAX_ROUTING_LAYER is $top_layer, not M7"
} else {
  pass "signals route up to M7"
}

# Scan chains: from scan_in[k] through SI and QN to scan_out[k], over buffers
# and inverters only; balanced; every flop on one but the synchronizer's two
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc reached {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[is_repeater $inst] && [$iterm isInputSignal]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend found {*}[reached [$term getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}
proc driving_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
  }
  return ""
}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set length 0
  while 1 {
    set next [lsearch -all -inline -not -exact [reached $net] "scan_in\[$chain\]"]
    if {[llength $next] != 1} {
      fail "chain $chain: after $length flops the chain reaches [llength $next] places: [lrange $next 0 3]"
      break
    }
    set next [lindex $next 0]
    if {$next eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_* $next]} {
      fail "chain $chain ends at $next"
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      fail "chain $chain: [$next getName] is on a chain twice"
      break
    }
    dict set on_chain [$next getName] $chain
    if {[driving_port [[$next findITerm SE] getNet]] ne "scan_en"} {
      fail "[$next getName]: SE is not driven from scan_en"
    }
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  # The synchronizer's stages are the cleared flops of u_reset_sync
  set synchronizer [expr {[string match u_reset_sync.* [$inst getName]] && [string match DFFASRHQN* [$master getName]]}]
  if {$synchronizer && [dict exists $on_chain [$inst getName]]} {
    fail "synchronizer stage [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
  } elseif {!$synchronizer && ![dict exists $on_chain [$inst getName]]} {
    fail "[$inst getName] ([$master getName]) is on no chain"
  }
  incr flops
}
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are not balanced: $lengths"
}
pass "8 chains of $lengths flops, [dict size $on_chain] of $flops flops"

# Pin order: the committed list against the database (SRSC_PIN_ORDER names
# another list)
set scripts [file dirname [file normalize [info script]]]
set pin_list [expr {[info exists ::env(SRSC_PIN_ORDER)] ? $::env(SRSC_PIN_ORDER) : "$scripts/../doc/pin_order.csv"}]
source $scripts/pin_order.tcl
if {[catch {open $pin_list} channel]} {
  fail "pin order $pin_list can't be read"
} else {
  set committed [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] "#*"]
  close $channel
  if {[catch {pin_order_rows $block} placed]} {
    fail "pin order of the database: $placed"
  } elseif {$committed ne $placed} {
    set line 0
    while {[lindex $committed $line] eq [lindex $placed $line]} {
      incr line
    }
    fail "pins differ from [file tail $pin_list] at row $line: '[lindex $committed $line]' listed, '[lindex $placed $line]' placed"
  } else {
    pass "[expr {[llength $placed] - 1}] pins in the order of [file tail $pin_list]"
  }
}

puts [expr {[llength $failures] ? "FLOORPLAN CHECK FAIL ([llength $failures])" : "FLOORPLAN CHECK PASS"}]
exit [expr {[llength $failures] ? 1 : 0}]
