# Leakage of a srsc database at one corner, by power group, in openroad.
# scripts/leakage.sh runs it once for each corner.
#   LEAK_ODB=... LEAK_CORNER=SS LEAK_LIBS="..." openroad -no_splash -exit scripts/leakage.tcl
#
# Leakage does not depend on activity or parasitics, so the session reads only the
# corner's Liberty files, the database and the mode func's constraints (for the clock
# network group). The SRAMs' Liberty has one corner, so their leakage is the same
# at every corner; the line of each group says so.

set root [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(LEAK_CORNER)] ? $::env(LEAK_CORNER) : "none"}]

proc stop {reason} {
  puts "LEAKAGE corner=$::corner verdict=fail reason=\"$reason\""
  exit 1
}

if {$corner eq "none"} {
  stop "LEAK_CORNER is not set"
}
if {![info exists ::env(LEAK_ODB)] || ![file readable $::env(LEAK_ODB)]} {
  stop "no readable database in LEAK_ODB"
}
if {![info exists ::env(LEAK_LIBS)] || [llength $::env(LEAK_LIBS)] == 0} {
  stop "no Liberty files given in LEAK_LIBS"
}
if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners $corner
foreach library $::env(LEAK_LIBS) {
  if {![file readable $library] || [catch {read_liberty -corner $corner $library} message]} {
    stop "Liberty file $library can't be read"
  }
}
if {[catch {read_db $::env(LEAK_ODB)} message]} {
  stop "database $::env(LEAK_ODB) can't be read ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "database $::env(LEAK_ODB) holds no block"
}

# Every cell with signal pins needs a model at this corner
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

set ::clock_tree_built 1
if {[catch {read_sdc $root/constraints/srsc_func.sdc} message]} {
  stop "constraints/srsc_func.sdc can't be read ($message)"
}

# report_power's table: group, internal, switching, leakage, total (W)
sta::with_output_to_variable text {report_power -digits 6}
set groups {Sequential Combinational Clock Macro Pad Total}
set seen {}
foreach line [split $text "\n"] {
  set fields [regexp -inline -all {\S+} $line]
  if {[llength $fields] < 5} continue
  set group [lindex $fields 0]
  if {$group ni $groups} continue
  set leakage [lindex $fields 3]
  if {![string is double -strict $leakage]} {
    stop "unparsed line of report_power: $line"
  }
  dict set seen $group $leakage
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $seen $group]} {
    stop "report_power gave no line for the group $group"
  }
}
set cells 0
foreach group {Sequential Combinational Clock} {
  set cells [expr {$cells + [dict get $seen $group]}]
}
foreach group {Sequential Combinational Clock Macro Total} {
  puts [format "LEAKAGE corner=%s group=%s mW=%.4f" $corner $group [expr {[dict get $seen $group] * 1e3}]]
}
puts [format "LEAKAGE corner=%s group=standard_cells mW=%.4f" $corner [expr {$cells * 1e3}]]
puts "LEAKAGE corner=$corner verdict=pass"
