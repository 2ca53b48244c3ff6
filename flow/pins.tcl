# Pins: input stream on the west edge, output stream on the east edge, clock,
# reset and scan on the south edge around its middle. Bit 0 of each stream bus
# is the southmost pin, and the stream's control pins follow its bus north.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Port names in bit order
proc srsc_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> bit
      lappend names [list [expr {[info exists bit] ? $bit : 0}] $name]
      unset -nocomplain bit
    }
  }
  return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}

# M4 tracks: y = 0.012 + 0.048 k; M5 tracks: x = 0.012 + 0.048 k. A pin is
# one wire wide across its layer's direction and 0.192 um along it; on M4,
# which runs east to west, a pin drawn upright covers no track and the router
# finds no access point (DRT-0074).
proc srsc_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

set pin_pitch 0.960

# West and east edges, centred on the edge
foreach {prefix x} [list s_axis 0.0 m_axis $die_width] {
  set names [concat [srsc_ports ${prefix}_tdata*] ${prefix}_tvalid ${prefix}_tuser ${prefix}_tlast]
  set y [expr {($die_height - ([llength $names] - 1) * $pin_pitch) / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x [srsc_track $y]] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
  }
}

# South edge: clk in the middle, scan inputs and enable to its west, reset and
# scan outputs to its east
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list [srsc_track $middle] 0.0] -pin_size {0.024 0.192} -force_to_die_boundary

set x [expr {$middle - 2 * $pin_pitch}]
foreach name [concat scan_en [lreverse [srsc_ports scan_in*]]] {
  place_pin -pin_name $name -layer M5 -location [list [srsc_track $x] 0.0] -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$x - $pin_pitch}]
}

set x [expr {$middle + 2 * $pin_pitch}]
foreach name [concat rst_n [srsc_ports scan_out*]] {
  place_pin -pin_name $name -layer M5 -location [list [srsc_track $x] 0.0] -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

# Every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 903 "Port [$bterm getName] has no place in flow/pins.tcl"
  }
}
