# Scan chains, stitched by location after global placement. The scan flops are
# split into SRSC_SCAN_CHAINS stripes of equal count from west to east, and
# chain k runs through stripe k: north through its west half and back south
# through its east half, in bands that alternate direction, so that it starts
# and ends near the south edge, where scan_in[k] and scan_out[k] are. SI of each
# flop takes the QN of the one before, so the chains invert at every stage.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SRSC_SCAN_CHAINS)
set band [expr {10 * $dbu}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 905 "Only $count scan flops for $chains chains"
}

# One band after another, alternating direction; upward or downward overall
proc srsc_serpentine {flops band upward} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set order {}
  set bands [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set bands [lreverse $bands]
  }
  set eastward 1
  foreach row $bands {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    lappend order {*}[expr {$eastward ? $sorted : [lreverse $sorted]}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A cell with no signal pin connected any more
proc srsc_unused {inst} {
  foreach term [$inst getITerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set flops [lsort -integer -index 0 $flops]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains of srsc, written by flow/scan_stitch.tcl: chain, position from scan_in, flop"
puts $chain_file "# Each flop's SI takes the QN of the flop before it, so the data inverts at every stage."
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set stripe [lrange $flops $first [expr {$last - 1}]]
  set first $last
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [srsc_serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
    [srsc_serpentine [lrange $stripe $half end] $band 0]]

  # scan_in[k] through a port buffer to the first SI
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set chain_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $chain_net
  set pin [[lindex [$in_port getBPins] 0] getBBox]
  $in_buffer setLocation [$pin xMin] [expr {[$pin yMin] + 3 * $dbu}]
  $in_buffer setPlacementStatus PLACED

  set position 0
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $chain_net
    set chain_net [[$inst findITerm QN] getNet]
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }

  # Last QN through a port buffer to scan_out[k], in place of the RTL's tie-off
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[srsc_unused $driver]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $chain_net
  [$out_buffer findITerm Y] connect $out_net
  set pin [[lindex [$out_port getBPins] 0] getBBox]
  $out_buffer setLocation [$pin xMin] [expr {[$pin yMin] + 3 * $dbu}]
  $out_buffer setPlacementStatus PLACED

  puts "Scan: chain $chain has [llength $order] flops"
}
close $chain_file
