# Broken copy of a netlist, as a bad input for the scan shift simulation
#   tclsh scripts/scan_break.tcl NETLIST CHAIN_LIST OUT CHAIN POSITION skip|cut
# skip: the SI of the flop at POSITION takes the QN of the flop two places before it, so the
#       flop between drops out and the chain gets one flop shorter, with the other polarity.
# cut:  the SI of the flop at POSITION is left unconnected.

lassign $argv netlist_file chain_file out_file chain position mode
if {[llength $argv] != 6 || $mode ni {skip cut}} {
  puts stderr "usage: tclsh scan_break.tcl NETLIST CHAIN_LIST OUT CHAIN POSITION skip|cut"
  exit 2
}

# Flops of the chain, in order from scan_in
set flops {}
set file [open $chain_file]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line line_chain line_position flop
  if {$line_chain == $chain} {
    lappend flops [string map {\\ {}} $flop]
  }
}
close $file
if {$position < 2 || $position >= [llength $flops]} {
  puts stderr "scan_break: chain $chain has [llength $flops] flops, position $position cannot be broken"
  exit 1
}

set file [open $netlist_file]
set netlist [read $file]
close $file

# Start and end of the net on one pin of an instance, found by name
proc pin_range {netlist instance pin} {
  set start -1
  while {1} {
    set start [string first "\\$instance " $netlist [expr {$start + 1}]]
    if {$start < 0} {
      error "no instance $instance"
    }
    set after [expr {$start + [string length $instance] + 1}]
    if {[string index [string trimleft [string range $netlist $after [expr {$after + 16}]]] 0] eq "("} {
      break
    }
  }
  set end [string first ";" $netlist $start]
  set open [string first ".$pin\(" $netlist $start]
  if {$open < 0 || $open > $end} {
    error "instance $instance has no pin $pin"
  }
  set open [expr {$open + [string length $pin] + 2}]
  set close [string first ")" $netlist $open]
  return [list $open [expr {$close - 1}]]
}

set broken [lindex $flops $position]
lassign [pin_range $netlist $broken SI] first last
set old_net [string trim [string range $netlist $first $last]]
if {$mode eq "skip"} {
  set source [lindex $flops [expr {$position - 2}]]
  lassign [pin_range $netlist $source QN] source_first source_last
  set new_net [string range $netlist $source_first $source_last]
} else {
  set new_net ""
}
set netlist [string replace $netlist $first $last $new_net]

set file [open $out_file w]
puts -nonewline $file $netlist
close $file
puts "scan_break: chain $chain position $position ($broken), SI moved from $old_net to [expr {$new_net eq {} ? {nothing} : [string trim $new_net]}]"
