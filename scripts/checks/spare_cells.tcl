# Spare-cell groups of a database (ODB): count, reach and tie-off
# Usage: ODB=build/flow/place.odb [MIN_SPARES=700] [MAX_SPARES=1000] [MAX_AREA_PCT=1.5]
#   [MAX_DISTANCE_UM=20] [MAX_CONTROL_DISTANCE_UM=15] [MIN_EDGE_UM=5] openroad -no_init -exit scripts/checks/spare_cells.tcl

proc fail {reason} {
  puts "FAIL spare_cells: $reason"
  exit 1
}

proc limit {name default} {
  if {![info exists ::env($name)]} { return $default }
  if {![string is double -strict $::env($name)]} { fail "$name is not a number ($::env($name))" }
  return $::env($name)
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} { fail "no database (set ODB)" }
set min_spares [limit MIN_SPARES 700]
set max_spares [limit MAX_SPARES 1000]
set max_area_pct [limit MAX_AREA_PCT 1.5]
set max_distance [limit MAX_DISTANCE_UM 20]
set max_control_distance [limit MAX_CONTROL_DISTANCE_UM 15]
set min_edge [limit MIN_EDGE_UM 5]
if {[catch {read_db $::env(ODB)} message]} { fail "cannot read $::env(ODB) ($message)" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(ODB)" }
set dbu [$block getDbUnitsPerMicron]

set problems {}
proc problem {text} { lappend ::problems $text }

# Spare functions and the masters they may use
set families {
  inv INV buf BUF nand2 NAND2 nor2 NOR2 nand3 NAND3 nor3 NOR3 and2 AND2 ao21 AO21
  oa21 OA21 aoi21 AOI21 oai21 OAI21 ao22 AO22 oa22 OA22 xor2 XOR2 xnor2 XNOR2 maj MAJ
}
set complete_functions {inv buf nand2 nor2 nand3 nor3 ao21 oa21 ao22 xor2}
set control_units {u_sequencer u_apb_regs u_stream_in u_stream_out u_slicer}
set sequential {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)}
set registers {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}

# Standard cells
# Every instance counts except blocks, fillers, taps and decaps. Spares
# and their tie cells are standard cells in the share, and are left out of
# the cells whose distance to a group is measured.
set cells 0
set cell_area 0.0
set spare_count 0
set spare_area 0.0
set tie_count 0
set ties [dict create]
set members [dict create]
set positions [dict create]
set points {}
set core [$block getCoreArea]
set edge_nearest 1e9
set edge_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set master_name [$master getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} continue
  incr cells
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {![string match spare_* $name]} {
    set control [expr {[lindex [split $name ./] 0] in $control_units && [regexp $registers $master_name]}]
    lappend points [list $name $x $y $control]
    continue
  }
  incr spare_count
  set spare_area [expr {$spare_area + $area}]
  if {[regexp {^(spare_g[0-9]+)_tie$} $name -> group]} {
    incr tie_count
    dict set ties $group $inst
  } elseif {[regexp {^(spare_g[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group function] && [dict exists $families $function]} {
    dict lappend members $group [list $inst $function]
  } else {
    problem "$name is not a spare cell name"
    continue
  }
  dict lappend positions $group [list $x $y]
  set edge [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax],
                      [$box yMin] - [$core yMin], [$core yMax] - [$box yMax]) / double($dbu)}]
  if {$edge < $edge_nearest} { set edge_nearest $edge; set edge_cell $name }
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} { problem "$name/[[$iterm getMTerm] getName] is on no $kind net" }
  }
  if {[$inst getPlacementStatus] ne "FIRM"} { problem "$name is [$inst getPlacementStatus], not FIRM" }
  if {![$inst isDoNotTouch]} { problem "$name is not dont_touch" }
  if {[regexp $sequential $master_name]} { problem "$name is a sequential cell ($master_name)" }
}
if {$cells == 0} { fail "no standard cells found" }
set groups [lsort [dict keys $positions]]
if {[llength $groups] == 0} { fail "no spare cells found" }

# Tie cells and their nets
set tie_nets {}
foreach group $groups {
  set net [$block findNet ${group}_tie_lo]
  if {$net eq "NULL"} {
    problem "no net ${group}_tie_lo"
    continue
  }
  lappend tie_nets ${group}_tie_lo
  if {![dict exists $ties $group]} {
    problem "$group has no tie cell"
    continue
  }
  set tie [dict get $ties $group]
  if {![string match TIELO* [[$tie getMaster] getName]]} { problem "[$tie getName] is [[$tie getMaster] getName], not a tie-low cell" }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [[$iterm getInst] getName] }
  }
  if {$drivers ne [list [$tie getName]] || [llength [$net getBTerms]] > 0} {
    problem "${group}_tie_lo is driven by [concat $drivers [lmap bterm [$net getBTerms] {$bterm getName}]], not [$tie getName] alone"
  }
}

# Tie-off and use of every spare
# A cell that drives a net and has an input on a signal net has been taken
# by an ECO and is listed. Such a cell may keep inputs on its own tie net
# (a nor3 used as a nor2). Inputs on signal nets with an open output are a
# broken fix.
set used {}
set incomplete {}
set centroids {}
foreach group $groups {
  set free [dict create]
  if {![dict exists $members $group]} { dict set members $group {} }
  foreach member [dict get $members $group] {
    lassign $member inst function
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp "^[dict get $families $function]x" $master_name]} { problem "$name is $master_name, not a $function cell" }
    set tied {}
    set signal {}
    set open {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[$iterm isOutputSignal]} {
        if {$net_name ne ""} { lappend outputs "$pin on $net_name" }
      } elseif {[$iterm isInputSignal]} {
        if {$net_name eq ""} {
          lappend open $pin
        } elseif {$net_name eq "${group}_tie_lo"} {
          lappend tied $pin
        } elseif {$net_name in $tie_nets} {
          problem "$name/$pin is on $net_name, another group's tie net"
        } else {
          lappend signal "$pin on $net_name"
        }
      }
    }
    if {[llength $tied] + [llength $signal] + [llength $open] == 0} {
      problem "$name has no input pins"
    } elseif {[llength $open] > 0} {
      problem "$name has [join $open {, }] open"
    } elseif {[llength $signal] > 0 && [llength $outputs] == 0} {
      problem "$name is partly used ([join $signal {, }] with its output open)"
    } elseif {[llength $signal] > 0} {
      set tied_text [expr {[llength $tied] > 0 ? ", [join $tied {, }] tied" : ""}]
      lappend used "$name ([join [concat $signal $outputs] {, }]$tied_text)"
    } elseif {[llength $tied] > 0} {
      if {[llength $outputs] > 0} { problem "$name is tied off but drives [join $outputs {, }]" }
      dict set free $function 1
    }
  }

  set missing {}
  foreach function $complete_functions {
    if {![dict exists $free $function]} { lappend missing $function }
  }
  if {[llength $missing] > 0} {
    lappend incomplete "$group (no free [join $missing {, }])"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point [dict get $positions $group] {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength [dict get $positions $group]]
  lappend centroids [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Bins of group centroids
# Bins are 20 um squares over the die. The search grows ring by ring and
# stops once no unseen bin can hold a nearer centroid.
set bin_size 20.0
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set bin_columns [expr {int(ceil(([$die xMax] - [$die xMin]) / $dbu / $bin_size)) + 1}]
set bin_rows [expr {int(ceil(([$die yMax] - [$die yMin]) / $dbu / $bin_size)) + 1}]
proc bin_of {x y} {
  set column [expr {min(max(int(floor(($x - $::die_x0) / $::bin_size)), 0), $::bin_columns - 1)}]
  set row [expr {min(max(int(floor(($y - $::die_y0) / $::bin_size)), 0), $::bin_rows - 1)}]
  return [list $column $row]
}
foreach centroid $centroids {
  lassign $centroid group x y
  lappend bins([join [bin_of $x $y] ,]) [list $x $y]
}

proc nearest_group {x y} {
  lassign [bin_of $x $y] column row
  set best 1e12
  set last_ring [expr {max($::bin_columns, $::bin_rows)}]
  for {set ring 0} {$ring <= $last_ring} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {abs($i - $column) != $ring && abs($j - $row) != $ring} continue
        if {![info exists ::bins($i,$j)]} continue
        foreach centroid $::bins($i,$j) {
          set distance [expr {hypot([lindex $centroid 0] - $x, [lindex $centroid 1] - $y)}]
          if {$distance < $best} { set best $distance }
        }
      }
    }
    if {$best <= $ring * $::bin_size} break
  }
  return $best
}

# Distance of every cell to its nearest complete group
set worst 0.0
set worst_cell ""
set total 0.0
set control_count 0
set control_worst 0.0
set control_worst_cell ""
set control_total 0.0
if {[llength $centroids] == 0} {
  problem "no complete spare group"
} else {
  foreach point $points {
    lassign $point name x y control
    set distance [nearest_group $x $y]
    set total [expr {$total + $distance}]
    if {$distance > $worst} { set worst $distance; set worst_cell $name }
    if {!$control} continue
    incr control_count
    set control_total [expr {$control_total + $distance}]
    if {$distance > $control_worst} { set control_worst $distance; set control_worst_cell $name }
  }
}
if {$control_count == 0} { problem "no control-unit registers found" }
set mean [expr {[llength $points] ? $total / [llength $points] : 0.0}]
set control_mean [expr {$control_count ? $control_total / $control_count : 0.0}]

# Figures
set count_pct [expr {100.0 * $spare_count / $cells}]
set area_pct [expr {100.0 * $spare_area / $cell_area}]
puts [format "spare_cells: %d spare cells (%d tie cells) in %d groups, %.2f%% of %d standard cells, %.1f of %.1f um2 (%.2f%%, limits %s to %s cells, %s%%)" \
  $spare_count $tie_count [llength $groups] $count_pct $cells $spare_area $cell_area $area_pct \
  $min_spares $max_spares $max_area_pct]
puts [format "spare_cells: %d of %d groups complete, %d of %d spare cells in use" \
  [llength $centroids] [llength $groups] [llength $used] [expr {$spare_count - $tie_count}]]
puts [format "spare_cells: distance to a complete group %.1f um worst at %s (limit %s um), %.1f um mean over %d cells" \
  $worst $worst_cell $max_distance $mean [llength $points]]
puts [format "spare_cells: control registers %.1f um worst at %s (limit %s um), %.1f um mean over %d registers" \
  $control_worst $control_worst_cell $max_control_distance $control_mean $control_count]
puts [format "spare_cells: nearest to the core's edge %s at %.2f um (limit %s um)" $edge_cell $edge_nearest $min_edge]
foreach line $used { puts "  used $line" }
foreach line $incomplete { puts "  incomplete $line" }

# Limits
if {$spare_count < $min_spares || $spare_count > $max_spares} {
  problem "$spare_count spare cells, outside $min_spares to $max_spares"
}
if {$edge_nearest < $min_edge} { problem [format "%s is %.2f um from the core's edge, under %s um" $edge_cell $edge_nearest $min_edge] }
if {$area_pct > $max_area_pct} { problem [format "spare area %.2f%% above %s%%" $area_pct $max_area_pct] }
# The distance limits hold the release's groups. An ECO that uses spares
# leaves some groups incomplete by design, so on such a database the
# distances are printed and not judged.
if {[llength $used] > 0} {
  puts "spare_cells: [llength $used] spare cells in use, so the distance limits are not applied"
} else {
  if {$worst > $max_distance} { problem [format "%s is %.1f um from a complete group, above %s um" $worst_cell $worst $max_distance] }
  if {$control_worst > $max_control_distance} {
    problem [format "register %s is %.1f um from a complete group, above %s um" $control_worst_cell $control_worst $max_control_distance]
  }
}

if {[llength $problems] > 0} {
  foreach line [lrange $problems 1 19] { puts "  problem $line" }
  set more [expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]
  fail "[lindex $problems 0]$more"
}
puts "PASS spare_cells"
