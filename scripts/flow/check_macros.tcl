# Every SRAM is legal: placed and fixed, inside the core, pins on track, no overlap, planned orientation
# Seen failing on a scratch copy of the database with u_rx turned to MY and moved onto u_wt.
set check_name check_macros
source [file dirname [info script]]/check_common.tcl

set block [open_database $check_db]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
if {[llength $srams] != 7} { fail "expected 7 SRAMs, found [llength $srams]" }

# Placed, fixed and inside the core
foreach inst $srams {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
}

# No two overlap
foreach a $srams {
  foreach b $srams {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      fail "[$a getName] overlaps [$b getName]"
    }
  }
}

# Signal pins on M4 tracks
set m4 [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $m4]
set tracks [dict create]
foreach y [$grid getGridY] { dict set tracks $y 1 }
foreach inst $srams {
  set off 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    if {![dict exists $tracks [expr {([$box yMin] + [$box yMax]) / 2}]]} { incr off }
  }
  if {$off} { fail "[$inst getName] has $off signal pins off the M4 tracks" }
}

# Orientation as planned: pins face the channels
set workspace {}
foreach inst $srams {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  switch $master {
    fakeram_256x128 { set planned MY }
    fakeram_256x64 { set planned R0 }
    fakeregfile_128x64 { set planned R0 }
    fakeram7_128x64 { lappend workspace $inst; continue }
    default { fail "[$inst getName] is an unknown macro $master"; continue }
  }
  if {$orient ne $planned} { fail "[$inst getName] ($master) is $orient, planned $planned" }
}
set xs [lsort -integer [lmap inst $workspace { [$inst getBBox] xMin }]]
if {[llength $xs] == 4} {
  set middle [expr {([lindex $xs 1] + [lindex $xs 2]) / 2.0}]
  foreach inst $workspace {
    set planned [expr {[[$inst getBBox] xMin] < $middle ? "MY" : "R0"}]
    if {[$inst getOrient] ne $planned} { fail "[$inst getName] (workspace) is [$inst getOrient], planned $planned" }
  }
} else {
  fail "expected four workspace SRAMs, found [llength $xs]"
}

finish "[llength $srams] SRAMs legal"
