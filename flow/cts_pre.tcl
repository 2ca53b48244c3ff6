# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before their flops. Their clock pins leave the net here and join the register
# tree after it is built (cts_post.tcl). The clock wires are estimated as M5,
# which the tree routes on, not as the platform's average.

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  [$inst findITerm clk] disconnect
  incr held
}
puts "Clock tree: $held SRAM clock pins held back"
