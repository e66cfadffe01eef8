# Share of SLVT cells among the standard cells of a database (ODB)
# Usage: ODB=build/flow/place.odb [MAX_PCT=25] openroad -no_init -exit scripts/checks/slvt_share.tcl

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL slvt_share: no database (set ODB)"
  exit 1
}
set max_pct [expr {[info exists ::env(MAX_PCT)] ? $::env(MAX_PCT) : 25}]
read_db $::env(ODB)

# Physical-only cells (taps, fill, decap) and macros are not counted
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}
if {$cells == 0} {
  puts "FAIL slvt_share: no standard cells found"
  exit 1
}

set pct [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %d of %d cells are SLVT (%.1f%%, limit %s%%)" $slvt $cells $pct $max_pct]
if {$pct > $max_pct} {
  puts "FAIL slvt_share"
  exit 1
}
puts "PASS slvt_share"
