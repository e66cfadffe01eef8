# The placed design against the floorplan and scan targets
# Seen failing on a scratch copy of the database with samples_valid moved to
# the north edge and chain 3 cut after its first flop, and on the floorplan
# of eco-2, whose die was 198.72 x 133.92 um (aspect 1.484).
set check_name check_floorplan
source [file dirname [info script]]/check_common.tcl

set block [open_database $check_db]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# Utilization at the floorplan: cells and SRAMs over the core, 54% +-1 point
set floorplan_path [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build_dir/floorplan.odb"}]
if {![file exists $floorplan_path]} {
  fail "no floorplan database at $floorplan_path"
} else {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_path
  set floorplan [[$floorplan_db getChip] getBlock]
  set core [$floorplan getCoreArea]
  set used 0.0
  set taps 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set taps [expr {$taps + $area}]
    } else {
      set used [expr {$used + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100 * $used / $core_area}]
  if {abs($utilization - 54) > 1} { fail [format "utilization %.2f%% at the floorplan, planned 54%% +-1" $utilization] }
  puts [format "Utilization at the floorplan: %.2f%% (%.2f%% with taps)" $utilization [expr {100 * ($used + $taps) / $core_area}]]

  set aspect [expr {double([$core dx]) / [$core dy]}]
  if {abs($aspect - 1.5) > 0.02} { fail [format "core aspect %.3f, planned 3:2" $aspect] }
  puts [format "Core %.3f x %.3f um, aspect %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]

  # Die: 3:2 as the specification asks, since the abstract hands the die to
  # the top level, and at least 2.16 um round the core on every side
  set die_box [$floorplan getDieArea]
  set die_aspect [expr {double([$die_box dx]) / [$die_box dy]}]
  if {abs($die_aspect - 1.5) > 0.002} { fail [format "die aspect %.4f, planned 3:2" $die_aspect] }
  foreach {side gap} [list west [expr {[$core xMin] - [$die_box xMin]}] east [expr {[$die_box xMax] - [$core xMax]}] \
      south [expr {[$core yMin] - [$die_box yMin]}] north [expr {[$die_box yMax] - [$core yMax]}]] {
    if {$gap < round(2.16 * $dbu)} { fail [format "die margin %.3f um on the %s side, under 2.16" [expr {$gap / double($dbu)}] $side] }
  }
  puts [format "Die %.3f x %.3f um (%.1f um2), aspect %.4f" [expr {[$die_box dx] / double($dbu)}] \
    [expr {[$die_box dy] / double($dbu)}] [expr {double([$die_box dx]) * [$die_box dy] / ($dbu * $dbu)}] $die_aspect]
}

# SRAM halos and orientation
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set rows [lmap row [$block getRows] { $row getBBox }]
foreach inst $srams {
  set name [$inst getName]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "$name has no halo"
    continue
  }
  foreach side {xMin yMin xMax yMax} {
    if {[$halo $side] < 2 * $dbu} { fail "$name halo $side is [expr {[$halo $side] / double($dbu)}] um, under 2" }
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach row $rows {
    if {[$row xMin] < $x1 && $x0 < [$row xMax] && [$row yMin] < $y1 && $y0 < [$row yMax]} {
      fail "a row enters the keep-out of $name"
      break
    }
  }
}
set planned_orientation {fakeram_256x128 MY fakeram_256x64 R0 fakeregfile_128x64 R0}
set workspace [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst $srams { expr {[[$inst getMaster] getName] eq "fakeram7_128x64" ? $inst : [continue]} }]]
foreach inst $srams {
  set master [[$inst getMaster] getName]
  if {[dict exists $planned_orientation $master]} {
    set planned [dict get $planned_orientation $master]
  } else {
    set planned [expr {[lsearch $workspace $inst] < 2 ? "MY" : "R0"}]
  }
  if {[$inst getOrient] ne $planned} { fail "[$inst getName] is [$inst getOrient], planned $planned" }
}

# Pins on their edges by prefix
set die [$block getDieArea]
set edges {samples_ west weights_ west symbols_ east apb_ south scan_ south core_clk south apb_clk south core_rst_n south apb_rst_n south}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set edge ""
  dict for {prefix side} $edges {
    if {[string match $prefix* $name]} { set edge $side }
  }
  if {$edge eq ""} {
    fail "$name has no planned edge"
    continue
  }
  set box [$bterm getBBox]
  set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
  if {![dict get $on $edge]} { fail "$name is not on the $edge edge" }
}

# Routing layers: signals and supply pins up to M7, nothing above
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { fail "[$bterm getName] has a pin on [$layer getName]" }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne "M7"} {
        fail "supply pin [$bterm getName] is on [$layer getName], not M7"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set highest 0
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [$wire getTechLayer]
        if {[$layer getType] eq "ROUTING"} { set highest [expr {max($highest, [$layer getRoutingLevel])}] }
      }
    }
  }
  if {$highest != $top_level} { fail "the $name grid tops out at routing level $highest, planned M7" }
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer != $top_level} { fail "the flow's top routing layer is level $max_layer, planned M7" }

# Scan chains: scan_in[i] through SI pins and lockup latches to scan_out[i]
# Repair may have put buffers or inverters on any stitch, so each step
# searches the buffer tree of a net for the next scan input.
proc next_in_chain {net} {
  set queue [list $net]
  for {set visited 0} {$visited < [llength $queue] && $visited < 256} {incr visited} {
    set net [lindex $queue $visited]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list out [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} { return [list flop $inst] }
      if {$pin eq "D" && [string match DLL* $master] && [string match scan_lockup_* [$inst getName]]} {
        return [list lockup $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return {}
}

set chain_lengths {}
set chained [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {$length < 100000} {
    lassign [next_in_chain $net] kind found
    if {$kind eq "out"} {
      set ended $found
      break
    }
    if {$kind eq ""} break
    if {$kind eq "flop"} {
      incr length
      dict incr chained [$found getName]
      set next [$found findITerm QN]
    } else {
      set next [$found findITerm Q]
    }
    set net [$next getNet]
    if {$net eq "NULL"} break
  }
  if {$ended ne "scan_out\[$chain\]"} {
    fail "chain $chain ends after $length flops at [expr {$ended eq {} ? {a net that reaches no scan input} : $ended}]"
  }
  lappend chain_lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} { fail "[$inst getName] is in no chain" }
  }
}
if {[llength $chain_lengths] == 16} {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  if {$longest - $shortest > 1} { fail "chains from $shortest to $longest flops, not balanced" }
  puts "Scan chains: 16, $shortest to $longest flops, $scan_flops scan flops"
}

finish "[llength $srams] SRAMs, $signal_pins pins, [llength $chain_lengths] chains"
