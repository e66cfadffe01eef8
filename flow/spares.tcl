# Spare cells for metal-only fixes, placed after global placement

set spare_prefix spare_

# Group contents
# Every group holds the common set, so that any fix written in those
# functions finds them within the grid's reach. Control groups add the
# AND-OR-invert forms and more NAND and NOR gates for decode, status and
# enable fixes, data groups the exclusive ORs and a majority gate for a bit
# of an arithmetic path. The gates are LVT, the flow's main flavour, since a
# late fix often lands on a path with little slack. The tie cell is RVT, so
# that the tie repair of placement, which works on the LVT tie cell, never
# takes it for one of its own.
set spare_masters {
  inv INVx2 buf BUFx4 nand2 NAND2x1 nor2 NOR2x1 nand3 NAND3x1 nor3 NOR3x1
  and2 AND2x2 ao21 AO21x1 oa21 OA21x2 aoi21 AOI21x1 oai21 OAI21x1
  ao22 AO22x1 oa22 OA22x2 xor2 XOR2x1 xnor2 XNOR2x1 maj MAJx2
}
set spare_vt L
set tie_vt R
set common_set {inv buf nand2 nor2 nand3 nor3 ao21 oa21 ao22 xor2}
set control_group [concat $common_set {inv nand2 nor2 aoi21 oai21 and2}]
set data_group [concat $common_set {inv ao22 oa22 xor2 xnor2 maj}]
set small_group $common_set
set control_units {u_sequencer u_apb_regs u_stream_in u_stream_out u_slicer}

# Spacing
# A grid point covers the cells within the base radius. Control registers
# get a second, tighter cover. Groups keep off the core's edges, where the
# port buffers and the pin tracks are: centres stay 7 um away, so that the
# cells, which spread about 2 um around the centre, stay 5 um away.
set base_radius 18.0
set control_radius 13.0
set edge_margin 7.0
set sample_step 2.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Rows and the cells already fixed in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Sample points of the standard-cell area
# Every fourth row height, every two microns along it, only where a row is.
set samples {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  if {($y0 / ($y1 - $y0)) % 4} continue
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  for {set x [expr {$x0 / double($dbu)}]} {$x <= $x1 / double($dbu)} {set x [expr {$x + $sample_step}]} {
    lappend samples [list $x $y]
  }
}

proc inside_margin {x y} {
  expr {$x >= $::core_x0 + $::edge_margin && $x <= $::core_x1 - $::edge_margin
        && $y >= $::core_y0 + $::edge_margin && $y <= $::core_y1 - $::edge_margin}
}
set inner_samples {}
foreach sample $samples {
  if {[inside_margin {*}$sample]} { lappend inner_samples $sample }
}

# Nearest sample inside the margin to a point
proc nearest_site {x y} {
  set best ""
  set best_distance 1e9
  foreach sample $::inner_samples {
    lassign $sample sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} { set best_distance $distance; set best $sample }
  }
  return $best
}

# Greedy cover of points by disks of a radius, from candidate centres
proc cover {points centres radius} {
  set left {}
  foreach point $points {
    lassign $point x y
    set covered 0
    foreach centre $centres {
      if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $radius} { set covered 1; break }
    }
    if {!$covered} { lappend left $point }
  }
  set candidates {}
  foreach point $left {
    if {[inside_margin {*}$point]} { lappend candidates $point } else { lappend candidates [nearest_site {*}$point] }
  }
  set candidates [lsort -unique $candidates]
  set added {}
  while {[llength $left] > 0} {
    set best ""
    set best_count -1
    foreach candidate $candidates {
      lassign $candidate cx cy
      set count 0
      foreach point $left {
        if {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy) <= $radius} { incr count }
      }
      if {$count > $best_count} { set best_count $count; set best $candidate }
    }
    if {$best_count <= 0} { error "spares: no centre covers [llength $left] points" }
    lappend added $best
    set still {}
    foreach point $left {
      if {hypot([lindex $point 0] - [lindex $best 0], [lindex $point 1] - [lindex $best 1]) > $radius} { lappend still $point }
    }
    set left $still
  }
  return $added
}

# Base grid
# The pitch keeps the grid's worst point inside the base radius. A point on
# an SRAM or its halo is dropped, and the cover then fills what the grid
# misses in the channels between the SRAMs.
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set pitch [expr {$base_radius * sqrt(2.0)}]
set columns [expr {int(ceil($core_width / $pitch))}]
set grid_rows [expr {int(ceil($core_height / $pitch))}]
set centres {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $grid_rows} {incr j} {
    set x [expr {$core_x0 + ($i + 0.5) * $core_width / $columns}]
    set y [expr {$core_y0 + ($j + 0.5) * $core_height / $grid_rows}]
    set site [nearest_site $x $y]
    if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) > $sample_step} continue
    lappend centres $site
  }
}
set grid_count [llength $centres]
lappend centres {*}[cover $samples $centres $base_radius]
set base_count [llength $centres]

# Control registers, after global placement
set control_points {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  if {[lindex [split [$inst getName] .] 0] ni $control_units} continue
  set box [$inst getBBox]
  lappend control_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
lappend centres {*}[cover $control_points $centres $control_radius]
puts [format "Spare groups: %d on the grid, %d in channels, %d for control registers (%d of them)" \
  $grid_count [expr {$base_count - $grid_count}] [expr {[llength $centres] - $base_count}] [llength $control_points]]

# Group kind from the registers near each centre
proc group_kind {x y} {
  set control 0
  foreach point $::control_points {
    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $::base_radius} { incr control }
  }
  set all 0
  foreach point $::register_points {
    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $::base_radius} { incr all }
  }
  if {$all == 0 || $control >= 0.3 * $all} { return control }
  return data
}
set register_points {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend register_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Row under a point, and the free place nearest an x in it
proc row_at {x y} {
  set xd [expr {round($x * $::dbu)}]
  set yd [expr {round($y * $::dbu)}]
  set best ""
  set best_distance 1e12
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    if {$yd < $y0 || $yd >= $y1} continue
    set distance [expr {$xd < $x0 ? $x0 - $xd : ($xd > $x1 ? $xd - $x1 : 0)}]
    if {$distance < $best_distance} { set best_distance $distance; set best $row }
  }
  return $best
}

proc free_place {row x_want width} {
  lassign $row x0 y0 x1 y1 db_row
  set site [[$db_row getSite] getWidth]
  set spans [expr {[dict exists $::fixed_spans $y0] ? [dict get $::fixed_spans $y0] : {}}]
  set start [expr {$x0 + $site * round(double($x_want - $x0) / $site)}]
  for {set step 0} {$step < 400} {incr step} {
    foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$x < $x0 || $x + $width > $x1} continue
      set clear 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clear 0; break }
      }
      if {$clear} { return $x }
    }
  }
  return ""
}

# Groups
# Two rows of cells around the centre, fixed and held from every optimizer,
# every input on the group's own tie-low net and every output open.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$tie_vt]
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
dict for {kind net} $supply_nets {
  if {$net eq "NULL"} { error "spares: no $kind net" }
}
set row_height [[lindex [lindex $rows 0] 4] getSite]
set row_height [$row_height getHeight]
set spare_count 0
set spare_area 0.0
set group_number 0
set kinds [dict create control 0 data 0 small 0]
foreach centre $centres {
  lassign $centre cx cy
  set kind [expr {$group_number < $base_count ? [group_kind $cx $cy] : "small"}]
  dict incr kinds $kind
  set functions [dict get [dict create control $control_group data $data_group small $small_group] $kind]
  set group [format "%sg%02d" $spare_prefix $group_number]
  incr group_number

  set tie_net [odb::dbNet_create $block ${group}_tie_lo]
  $tie_net setSigType SIGNAL
  set members [list [list tie $tie_master ${group}_tie]]
  set counts [dict create]
  foreach function $functions {
    set master [$db findMaster [dict get $spare_masters $function]_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} { error "spares: no master for $function" }
    set k [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
    dict set counts $function [expr {$k + 1}]
    lappend members [list $function $master ${group}_${function}_$k]
  }

  # Two rows around the centre, and the next rows out where those are full
# The supplies are connected here, since global_connect leaves dont-touch
# cells alone.
  set group_rows {}
  foreach k {0 1 -1 2 -2 3 -3} {
    set row [row_at $cx [expr {$cy + $k * double($row_height) / $dbu}]]
    if {$row ne "" && [lsearch -exact $group_rows $row] < 0} { lappend group_rows $row }
  }
  set group_width 0
  foreach member $members { incr group_width [[lindex $member 1] getWidth] }
  set used [lrepeat [llength $group_rows] 0]
  foreach member $members {
    lassign $member function master name
    set order [lsort -integer -indices [lrange $used 0 1]]
    lappend order {*}[lrange {2 3 4 5 6} 0 [expr {[llength $group_rows] - 3}]]
    set x ""
    foreach index $order {
      set row [lindex $group_rows $index]
      set cursor [expr {round($cx * $dbu) - $group_width / 4 + [lindex $used $index]}]
      set x [free_place $row $cursor [$master getWidth]]
      if {$x ne "" && abs($x - $cx * $dbu) < 8 * $dbu} break
      set x ""
    }
    if {$x eq ""} { error "spares: no room for $name near ($cx, $cy)" }
    lset used $index [expr {$x + [$master getWidth] - (round($cx * $dbu) - $group_width / 4)}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [[lindex $row 4] getOrient]
    $inst setLocation $x [lindex $row 1]
    $inst setPlacementStatus FIRM
    dict lappend fixed_spans [lindex $row 1] [list $x [expr {$x + [$master getWidth]}]]
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {[dict exists $supply_nets $kind]} {
        $iterm connect [dict get $supply_nets $kind]
      } elseif {[$iterm isInputSignal] || ($function eq "tie" && [$iterm isOutputSignal])} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    incr spare_count
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  $tie_net setDoNotTouch 1
}
puts [format "Spare cells: %d in %d groups (%d control, %d data, %d small control), %.1f um2" $spare_count \
  $group_number [dict get $kinds control] [dict get $kinds data] [dict get $kinds small] $spare_area]
