# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before their flops. Their clock pins leave the net here and join the register
# tree after it is built, on the leaf net of the flop nearest to each pin.
# The clock wires are estimated as M5, which the tree routes on, not as the
# platform's average.

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::srsc_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  # Nearest flip-flop on the same net, not a clock gate
  set nearest ""
  set nearest_distance inf
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {![regexp {^(SDFH|DFF)} [[$load_inst getMaster] getName]]} {
      continue
    }
    lassign [$load getAvgXY] found load_x load_y
    set distance [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $load
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 906 "No flop shares the clock net of [$inst getName]"
  }
  lappend ::srsc_sram_clocks [list $clock_pin [$nearest getInst] [$nearest getMTerm]]
  $clock_pin disconnect
}
puts "Clock tree: [llength $::srsc_sram_clocks] SRAM clock pins held back"
