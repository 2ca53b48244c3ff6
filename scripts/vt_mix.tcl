# Vt mix of a placed or routed database: SLVT at most SRSC_SLVT_MAX_PCT of the standard cells.
# Fill, decap and tap cells carry no logic and are counted apart, since the
# filler step places them in every flavour (241,673 of them in run r06).
#   SRSC_ODB=build/.../3_place.odb openroad -no_splash -exit scripts/vt_mix.tcl

set limit [expr {[info exists ::env(SRSC_SLVT_MAX_PCT)] ? $::env(SRSC_SLVT_MAX_PCT) : 35.0}]
read_db $::env(SRSC_ODB)
set block [ord::get_db_block]

set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
set physical 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    incr physical
    continue
  }
  switch -regexp -- $master {
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default          { dict incr counts other }
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "VT MIX FAIL: no standard cells in $::env(SRSC_ODB)"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "%-5s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts "fill, decap and tap cells left out: $physical"
set slvt [expr {100.0 * [dict get $counts SLVT] / $total}]
if {[dict get $counts other] > 0} {
  puts "VT MIX FAIL: [dict get $counts other] cells of no known flavour"
  exit 1
}
if {$slvt > $limit} {
  puts [format "VT MIX FAIL: SLVT %.1f%% of %d cells, above %.1f%%" $slvt $total $limit]
  exit 1
}
puts [format "VT MIX PASS: SLVT %.1f%% of %d cells, at most %.1f%%" $slvt $total $limit]
