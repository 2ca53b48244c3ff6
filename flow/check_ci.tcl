# Flow check for CI: the placed design under one SDC has no unconstrained
# endpoint and no constraint that matches nothing, its macros are placed
# legally, and both supplies reach every instance.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SRSC_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set sdc [file tail $::env(SRSC_CHECK_SDC)]
set failures {}

# Constraints: any warning while reading them fails, an object not found first
sta::redirect_string_begin
read_sdc $::env(SRSC_CHECK_SDC)
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "$sdc: $line"
  }
}

# Every endpoint constrained, every register clocked, no loop. This is judged
# with the flow's SDC only: with scan_en held at 1, OpenSTA passes no clock edge
# through a clock gate, so the registers behind the gates read as unclocked in
# shift mode here, though sign-off times them.
if {$::env(SRSC_CHECK_ENDPOINTS)} {
  estimate_parasitics -placement
  sta::redirect_string_begin
  check_setup -verbose
  set messages [sta::redirect_string_end]
  puts $messages
  foreach line [split [string trim $messages] "\n"] {
    if {$line ne ""} {
      lappend failures "$sdc: check_setup: $line"
    }
  }
}

# Macros: fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare $name [$other getName]] < 0
        && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
        && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Supplies; cells that are only globally placed are not on their rails yet
set grid_only [expr {[info exists ::env(SRSC_CHECK_GRID_ONLY)] && $::env(SRSC_CHECK_GRID_ONLY)}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}[expr {$grid_only ? "-floorplanning" : ""}]} message]} {
    lappend failures "supply $net: $message"
  }
}

puts "Flow check with $sdc: [llength $macros] macros, [llength $failures] failures"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "FLOW CHECK PASS $sdc"
