# Scan flops: every DFFHQN becomes the SDFH of the same drive and flavour, with
# SE on scan_en. SI is left open until the chains are stitched after global
# placement. The two synchronizer stages, the only flops with a clear, have no
# scan twin and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }

  # Connections by pin name, then a new instance of the same name
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} [list CLK $clock D $data QN $output SE $scan_enable] {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}

puts "Scan: $swapped flops swapped to SDFH"
foreach entry $kept {
  puts "Scan: kept $entry"
}

# Only the synchronizer's two stages may stay off the chains. They are the
# cleared flops of u_reset_sync; synthesis names the second one after the
# output_enable port that it drives.
if {[llength $kept] != 2 || [llength [lsearch -all -regexp $kept {^u_reset_sync\.\S+ \(DFFASRHQN}]] != 2} {
  utl::error FLW 904 "Flops other than the two synchronizer stages have no scan twin: $kept"
}
