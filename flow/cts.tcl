# Clock tree synthesis and timing repair
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/clock_report.tcl

load_stage place
read_constraints
wire_parasitics
apply_dont_use
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]

# Clock wires take figures fitted to a routed tree, because the kit's
# 51 ohm/um put every arrival 74 ps late and skewed the balance between
# branches of long wire and branches of delay buffers.
source [file dirname [info script]]/clock_rc.tcl

# SRAM clock pins off the tree
# Left on their gated nets, the SRAMs would go on a macro tree of their own,
# clocked well before the registers they talk to. They are taken off for the
# tree builder and hung back on their own gated branch afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $macro_clock_pins]"
if {[llength $macro_clock_pins] != 8} {
  error "cts: expected eight SRAM clock pins, found [llength $macro_clock_pins]"
}

# Clock gates to their registers
# The placer leaves each gate beside its enable logic, up to 120 um from the
# registers it clocks, so the branch below it is deep. Each gate moves to the
# centre of its sinks, and the tree above it carries the distance instead.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    incr count
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {$count == 0} continue
  $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
}
detailed_placement

# Tree
# SLVT buffers: with LVT the slowest sinks came to 410 ps at SS, against 350
# allowed. The tree holds a few hundred cells, so its share of SLVT is small.
# No dummy loads: in release 1.1 the builder hung 700 of them on light leaves
# to even their delay, and they took 0.72 mW of 20.97 at full load. The
# leaves are sized to their own load below instead.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -dont_use_dummy_load

# Root buffers at the clock port
# The tree builder leaves its two root buffers at the middle of the core,
# 60 um from the core_clk pin, and the port's driver then reached them with
# 61 ps of slew on this estimate and 90 ps on global-route parasitics. They
# move beside the pin, where a long wire is driven by a root buffer instead.
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni {core_clk apb_clk}} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {[$pin_box yMax] + 2 * $dbu}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setLocation $pin_x $pin_y
    $inst setPlacementStatus PLACED
    puts "Root buffer [$inst getName] moved beside the [$bterm getName] pin"
  }
}

# Repeaters on the root nets
# From beside the pin, core_clk's root buffer reaches its two loads 110 um
# away in the middle of the core, which read 68 ps of slew on global-route
# parasitics (record cts-8). A root net whose loads lie over 50 um away gets
# a BUFx24 halfway, which every sink of that clock takes alike.
set repeaters 0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni {core_clk apb_clk}} continue
  foreach root [[$bterm getNet] getITerms] {
    set inst [$root getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 0} continue
    set load_x [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]] / [llength $loads]}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]] / [llength $loads]}]
    lassign [lrange [[$inst findITerm Y] getAvgXY] 1 2] root_x root_y
    if {abs($load_x - $root_x) + abs($load_y - $root_y) <= 50 * $dbu} continue
    incr repeaters
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clkbuf_root_repeat_$repeaters]
    set far_net [odb::dbNet_create $block clknet_root_repeat_$repeaters]
    $far_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far_net
    $repeater setLocation [expr {int(($root_x + $load_x) / 2)}] [expr {int(($root_y + $load_y) / 2)}]
    $repeater setPlacementStatus PLACED
    puts [format "Root net %s: loads %.1f um away, repeater %s halfway" [$net getName] \
      [expr {(abs($load_x - $root_x) + abs($load_y - $root_y)) / double($dbu)}] [$repeater getName]]
  }
}

# Clock gates stay as they are
# The tree builder has to connect their clock inputs, so they are frozen only
# now, against resizing and moves by the repair below.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
    $inst setDoNotTouch 1
  }
}
puts "Clock gates: [llength $clock_gates]"

# Leaf nets below a clock gate: nets of its buffer tree with a register on them
proc clock_leaves {gate} {
  set leaves {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } else {
        set is_leaf 1
      }
    }
    if {$is_leaf} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [lrange [$iterm getAvgXY] 1 2] }
  }
  return {}
}

# Constraints with the tree built
# Port budgets now count from the registers' mean arrival (reference pins).
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Long clock leaves
# Clock pins must see at most 60 ps of slew at TT once routed. Route-3's
# routed slews at SS matched this estimate on register leaves (97 ps against
# 102), and the worst came from leaves whose registers lay up to 80 um from
# their buffer. A leaf net is split where its sinks span over 50 um, or over
# 15 um with a clock pin over 45 ps. Its sinks go into two groups by
# location, and the far group gets a buffer of the driver's size at its
# centre, fed from the net above, so that the branch keeps its depth. Hung
# below the old leaf buffer instead, the far registers of the ungated
# branch came 25 ps later and the skew rose from 50 to 75 ps. Dummy loads of
# the tree builder count as sinks.
sta::set_cmd_scene [sta::find_scene ss]
set split_count 0
for {set round 0} {$round < 3} {incr round} {
  sta::find_timing
  set to_split {}
  foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lappend sinks $iterm
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} continue
    set leaf 1
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} { set leaf 0 }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![[$inst getMaster] isSequential]} { set leaf 0 }
      }
    }
    if {!$leaf} continue
    set xs [lmap iterm $sinks { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $sinks { lindex [$iterm getAvgXY] 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {double($span_x + $span_y) / $dbu}]
    if {$span > 50 || ($worst > 45 && $span > 15)} {
      lappend to_split [list $net $driver $sinks]
      puts [format "Long clock net %s: %d sinks, %.1f ps, span %.1f um" [$net getName] [llength $sinks] $worst $span]
    }
  }
  if {[llength $to_split] == 0} break
  foreach entry $to_split {
    lassign $entry net driver sinks
    # Two groups by location: seeded with the two sinks farthest apart
    set points [lmap iterm $sinks { lrange [$iterm getAvgXY] 1 2 }]
    set seeds {}
    set widest -1
    foreach a $points {
      foreach b $points {
        set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        if {$distance > $widest} { set widest $distance; set seeds [list $a $b] }
      }
    }
    for {set pass 0} {$pass < 5} {incr pass} {
      set near {}
      set far {}
      lassign $seeds seed_a seed_b
      foreach iterm $sinks point $points {
        set to_a [expr {abs([lindex $point 0] - [lindex $seed_a 0]) + abs([lindex $point 1] - [lindex $seed_a 1])}]
        set to_b [expr {abs([lindex $point 0] - [lindex $seed_b 0]) + abs([lindex $point 1] - [lindex $seed_b 1])}]
        if {$to_a <= $to_b} { lappend near $iterm } else { lappend far $iterm }
      }
      set seeds [lmap group [list $near $far] {
        set xs [lmap iterm $group { lindex [$iterm getAvgXY] 1 }]
        set ys [lmap iterm $group { lindex [$iterm getAvgXY] 2 }]
        list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      }]
    }
    lassign [lrange [[$driver findITerm Y] getAvgXY] 1 2] driver_x driver_y
    lassign $seeds seed_a seed_b
    if {abs([lindex $seed_b 0] - $driver_x) + abs([lindex $seed_b 1] - $driver_y) <
        abs([lindex $seed_a 0] - $driver_x) + abs([lindex $seed_a 1] - $driver_y)} {
      lassign [list $far $near] near far
      set seeds [list $seed_b $seed_a]
    }
    incr split_count
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split_count]
    set branch [odb::dbNet_create $block clknet_split_$split_count]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $branch
    foreach iterm $far {
      set frozen [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $branch
      [$iterm getInst] setDoNotTouch $frozen
    }
    # The far group's buffer stands at its centre. Over 60 um from the net
    # above, its feed gets a BUFx24 halfway, so that neither wire is long.
    # Stood halfway itself, as in signoff-3, the buffer was legalized 14 um
    # off its line and left a 63 um leaf (60 ps on global-route parasitics),
    # and fed across 110 um from the net above it read 61.5 ps (record cts-8).
    lassign [lindex $seeds 1] far_x far_y
    $buffer setLocation [expr {int($far_x)}] [expr {int($far_y)}]
    $buffer setPlacementStatus PLACED
    set parent_driver ""
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set parent_driver $iterm }
    }
    if {$parent_driver ne ""} {
      lassign [lrange [$parent_driver getAvgXY] 1 2] parent_x parent_y
      if {abs($far_x - $parent_x) + abs($far_y - $parent_y) > 60 * $dbu} {
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clkbuf_feed_$split_count]
        set feed [odb::dbNet_create $block clknet_feed_$split_count]
        $feed setSigType CLOCK
        [$repeater findITerm A] connect [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        [$repeater findITerm Y] connect $feed
        $repeater setLocation [expr {int(($far_x + $parent_x) / 2)}] [expr {int(($far_y + $parent_y) / 2)}]
        $repeater setPlacementStatus PLACED
        puts [format "Long clock net %s: far group fed through %s halfway" [$net getName] [$repeater getName]]
      }
    }
  }
  puts "Long clock nets split in round [expr {$round + 1}]: [llength $to_split]"
  estimate_parasitics -placement
}

# Leaf buffers among their registers
# The tree builder leaves a leaf buffer at its branch point, which can lie
# well away from the registers that it drives. In route-4 one read-capture
# leaf buffer stood 34 um from its 16 registers, and they saw 71 ps of slew
# at TT. Each leaf buffer moves to the centre of its sinks, so that the
# stronger net above carries the distance.
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend sinks $iterm }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] == 0} continue
  set leaf 1
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { set leaf 0 }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![[$inst getMaster] isSequential]} { set leaf 0 }
    }
  }
  if {!$leaf} continue
  set centre_x [expr {[tcl::mathop::+ {*}[lmap iterm $sinks { lindex [$iterm getAvgXY] 1 }]] / [llength $sinks]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap iterm $sinks { lindex [$iterm getAvgXY] 2 }]] / [llength $sinks]}]
  lassign [lrange [[$driver findITerm Y] getAvgXY] 1 2] driver_x driver_y
  if {abs($driver_x - $centre_x) + abs($driver_y - $centre_y) > 5 * $dbu} {
    $driver setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
    $driver setPlacementStatus PLACED
    incr moved_leaves
  }
}
puts "Leaf buffers moved among their registers: $moved_leaves"
detailed_placement
estimate_parasitics -placement

# Leaf buffers sized to their load
# The builder gives nearly every leaf a BUFx8, which takes twice the internal
# power of a BUFx4 for about 10 registers. Each leaf buffer takes the smallest
# of BUFx4, BUFx6f and BUFx8 that keeps its registers' clock pins within
# 45 ps at SS here. Register leaves read within a few ps of their routed
# slew (route-3), and a leaf buffer's own slew at TT is about 0.8 times
# that at SS, which keeps the routed pins well under the 60 ps at TT.
set leaf_slew_limit 45
set leaf_masters [lmap name {BUFx4 BUFx6f BUFx8} { [ord::get_db] findMaster ${name}_ASAP7_75t_SL }]
sta::set_cmd_scene [sta::find_scene ss]
set leaf_sizes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend sinks $iterm }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] == 0} continue
  set registers 1
  foreach iterm $sinks {
    if {![[[$iterm getInst] getMaster] isSequential] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set registers 0
    }
  }
  if {!$registers} continue
  set original [$driver getMaster]
  set chosen ""
  foreach master $leaf_masters {
    $driver swapMaster $master
    set worst 0.0
    foreach iterm $sinks {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= $leaf_slew_limit} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    $driver swapMaster $original
    set chosen $original
  }
  dict incr leaf_sizes "[$original getName] to [$chosen getName]"
}
dict for {change count} $leaf_sizes {
  puts "Leaf buffers $change: $count"
}
detailed_placement
estimate_parasitics -placement

# Strong drivers on loaded clock nets
# A net between clock buffers that read over 40 ps here came out at 71 ps
# once routed (the ungated branch's root net, seven loads over 110 um, with
# 45 ps at its own driver). In route-5 nets that read under 40 ps came out
# 1.5 to 1.8 times their estimate (up to 71.8 ps at TT on the u_cg_wswr leaf
# buffers), so a net whose buffer inputs read over 30 ps here gets a BUFx24:
# 30 ps read 1.8 times is 54 ps, under the 60 ps at TT. A net that feeds
# clock gates gets one in any case: in signoff-3 a BUFx8 net read under
# 30 ps here and 58.8 ps routed at the u_cg_wsrd gate. The pass runs again
# once the SRAM clock buffers hang on the nets above their leaves, since they
# load those nets after the first pass.
proc strengthen_clock_drivers {limit} {
  sta::find_timing
  set strong_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  set upsized 0
  foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {[[[$iterm getInst] getMaster] isSequential]} continue
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set feeds_gate 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set feeds_gate 1 }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ($worst <= $limit && !$feeds_gate)} continue
    if {[[$driver getMaster] getName] eq [$strong_buffer getName]} continue
    puts [format "Clock net %s: %.1f ps at a buffer input, driver %s becomes %s" [$net getName] $worst \
      [[$driver getMaster] getName] [$strong_buffer getName]]
    $driver swapMaster $strong_buffer
    incr upsized
  }
  puts "Clock drivers made stronger: $upsized"
  detailed_placement
  estimate_parasitics -placement
}
set strong_driver_limit 30
sta::set_cmd_scene [sta::find_scene ss]
strengthen_clock_drivers $strong_driver_limit

# SRAM clock pins back on their branches
# The workspace SRAMs go on the read-capture branch (u_cg_wsrd), the others on
# the memory-interface branch (u_cg_mem). Each pin gets a buffer of its own
# beside it. Its feed is the nearest leaf or one of the two nets above that
# leaf, whichever brings the SRAM pin nearest the registers' mean arrival. A fixed
# level suits no set of eight: two levels up, route-3 clocked the u_cg_mem
# SRAMs 15 ps before their earliest register.
sta::set_cmd_scene [sta::find_scene ss]
sta::find_timing
set register_total 0.0
set register_count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} continue
  set register_total [expr {$register_total + $arrival}]
  incr register_count
}
set target [expr {$register_total / $register_count}]
puts [format "Register clock pins: %d, mean arrival %.1f ps at SS" $register_count $target]

set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  set gate_name [expr {[string match u_ws* [$inst getName]] ? "u_cg_wsrd" : "u_cg_mem"}]
  set gate [$block findInst $gate_name.u_icg]
  if {$gate eq "NULL"} { error "cts: no clock gate $gate_name.u_icg" }
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set best_net ""
  set best_distance 0
  foreach net [clock_leaves $gate] {
    set location [net_driver_location $net]
    if {$location eq ""} continue
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_net eq "" || $distance < $best_distance} {
      set best_net $net
      set best_distance $distance
      set best_x $x
    }
  }
  if {$best_net eq ""} { error "cts: no leaf below $gate_name for [$inst getName]" }

  # Feeds from the leaf up to the gate's output
  set feeds [list $best_net]
  set gate_net [[$gate findITerm GCLK] getNet]
  set net $best_net
  while {$net ne $gate_net && [llength $feeds] < 3} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    lappend feeds $net
  }

  set name "[$inst getName]_$pin_name"
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set branch [odb::dbNet_create $block clknet_sram_$name]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  set side [expr {$best_x < $pin_x ? -3 : 3}]
  $buffer setLocation [expr {int($pin_x + $side * $dbu)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED

  set sram_pin [get_pins [$inst getName]/$pin_name]
  set best_feed ""
  set report {}
  foreach feed $feeds {
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set arrival [get_property $sram_pin arrival_max_rise]
    lappend report [format "%s %.1f" [$feed getName] $arrival]
    if {$best_feed eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best_feed $feed
      set best_arrival $arrival
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best_feed
  puts [format "SRAM clock %s/%s on %s (%s) at %.1f ps; tried %s" [$inst getName] $pin_name \
    [$best_feed getName] $gate_name $best_arrival [join $report {, }]]
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
sta::set_cmd_scene [sta::find_scene ss]
strengthen_clock_drivers $strong_driver_limit

# Wide nets between buffers in two halves
# The tree builder's top levels can leave one net driving 16 buffers across
# 40 um or more, where even a BUFx24 leaves a slow far end: clknet_0_clk_wswr
# (16 BUFx12 over 38 x 40 um) read 71.8 ps at TT in route-5, and on two global
# routes of one placement 81.5 and under 55 ps at SS. Such a net is split in
# two by location, and the far half gets a BUFx24 of its own fed from the
# driver's input net, so that the depth of the branch stays the same. Nets that feed SRAM
# clock buffers are left as they are, since those feeds were chosen above by
# their arrival.
set ::centre_buffers 0
proc split_wide_clock_nets {min_loads min_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strong_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set all_buffers 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} { set driver $inst; continue }
      if {[string match clkload* [$inst getName]]} continue
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_sram_* [$inst getName]]} {
        set all_buffers 0
      }
      lappend loads $iterm
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne [$strong_buffer getName]} continue
    if {!$all_buffers || [llength $loads] < $min_loads} continue
    set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$span <= $min_span} continue
    lappend wide [list $net $driver $loads $span]
  }
  set count 0
  foreach entry $wide {
    lassign $entry net driver loads span
    # Two groups by location, seeded with the two loads farthest apart
    set points [lmap iterm $loads { lrange [$iterm getAvgXY] 1 2 }]
    set widest -1
    foreach a $points {
      foreach b $points {
        set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        if {$distance > $widest} { set widest $distance; set seeds [list $a $b] }
      }
    }
    for {set pass 0} {$pass < 5} {incr pass} {
      set groups [list {} {}]
      set group_points [list {} {}]
      lassign $seeds seed_a seed_b
      foreach iterm $loads point $points {
        set to_a [expr {abs([lindex $point 0] - [lindex $seed_a 0]) + abs([lindex $point 1] - [lindex $seed_a 1])}]
        set to_b [expr {abs([lindex $point 0] - [lindex $seed_b 0]) + abs([lindex $point 1] - [lindex $seed_b 1])}]
        set side [expr {$to_a <= $to_b ? 0 : 1}]
        lset groups $side [concat [lindex $groups $side] [list $iterm]]
        lset group_points $side [concat [lindex $group_points $side] [list $point]]
      }
      set seeds [lmap pts $group_points {
        list [expr {[tcl::mathop::+ {*}[lmap p $pts { lindex $p 0 }]] / [llength $pts]}] \
             [expr {[tcl::mathop::+ {*}[lmap p $pts { lindex $p 1 }]] / [llength $pts]}]
      }]
    }
    lassign [lrange [[$driver findITerm Y] getAvgXY] 1 2] driver_x driver_y
    lassign $seeds seed_a seed_b
    lassign $groups near far
    if {abs([lindex $seed_b 0] - $driver_x) + abs([lindex $seed_b 1] - $driver_y) <
        abs([lindex $seed_a 0] - $driver_x) + abs([lindex $seed_a 1] - $driver_y)} {
      lassign [list $far $near] near far
      set seeds [list $seed_b $seed_a]
    }
    incr count
    set buffer [odb::dbInst_create $block $strong_buffer clkbuf_half_$count]
    set branch [odb::dbNet_create $block clknet_half_$count]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $branch
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $branch
    }
    # Below a clock gate the halves' buffers stay together beside the old
    # driver, since a long wire on the gate's own output came to 64.5 ps on
    # a trial; below a buffer each stands at the centre of its half.
    set parent_driver ""
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set parent_driver [$iterm getInst] }
    }
    set below_gate [expr {$parent_driver eq "" || ![string match BUF* [[$parent_driver getMaster] getName]]}]
    if {!$below_gate} {
      lassign [lindex $seeds 0] near_x near_y
      lassign [lindex $seeds 1] far_x far_y
      $driver setLocation [expr {int($near_x)}] [expr {int($near_y)}]
      $driver setPlacementStatus PLACED
    } else {
      lassign [list $driver_x $driver_y] far_x far_y
    }
    $buffer setLocation [expr {int($far_x)}] [expr {int($far_y)}]
    $buffer setPlacementStatus PLACED

    # Below a gate, a half whose centre lies over 15 um away gets a second
    # BUFx24 at that centre, and so does the other half, to keep the depth.
    # Driven from beside the gate across the whole column, the east half of
    # u_cg_wswr read 74 ps at TT on its far leaf buffers (signoff-3), 53 ps of
    # it in the wire.
    if {$below_gate} {
      set reach 0
      foreach seed $seeds {
        set reach [expr {max($reach, abs([lindex $seed 0] - $driver_x) + abs([lindex $seed 1] - $driver_y))}]
      }
      if {$reach > 15 * $dbu} {
        foreach feed [list [$driver findITerm Y] [$buffer findITerm Y]] seed $seeds {
          incr ::centre_buffers
          set centre [odb::dbInst_create $block $strong_buffer clkbuf_centre_$::centre_buffers]
          set centre_net [odb::dbNet_create $block clknet_centre_$::centre_buffers]
          $centre_net setSigType CLOCK
          set loads_below {}
          foreach iterm [[$feed getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads_below $iterm }
          }
          foreach iterm $loads_below {
            $iterm disconnect
            $iterm connect $centre_net
          }
          [$centre findITerm A] connect [$feed getNet]
          [$centre findITerm Y] connect $centre_net
          $centre setLocation [expr {int([lindex $seed 0])}] [expr {int([lindex $seed 1])}]
          $centre setPlacementStatus PLACED
          puts [format "Wide clock net %s: %d buffers below %s at (%.1f, %.1f) um" \
            [[$feed getNet] getName] [llength $loads_below] [$centre getName] \
            [expr {[lindex $seed 0] / double($dbu)}] [expr {[lindex $seed 1] / double($dbu)}]]
        }
      }
    }
    puts [format "Wide clock net %s: %d buffers over %.1f um, %d of them on %s" [$net getName] \
      [llength $loads] $span [llength $far] [$branch getName]]
  }
  puts "Wide clock nets split: $count"
  detailed_placement
  estimate_parasitics -placement
}
split_wide_clock_nets 8 40

# A half fed from a BUFx12 above it can lie 66 um away (the far half of
# clknet_1_0__leaf_clk_slane), so the drivers are checked once more.
strengthen_clock_drivers $strong_driver_limit

# Early registers
# A short branch can leave registers well ahead of the rest: in signoff-10
# the sequencer's enable registers sat on second-level leaves of the ungated
# branch at 30 ps before the mean, and one register of u_cg_mem hung on a
# third-level BUFx24 at 44 ps before it. Such gaps grew to 47 ps on
# global-route parasitics, for a skew of 76.8 ps against 80 allowed. A leaf
# whose registers arrive over 20 ps before the mean at SS gets a BUFx4 in
# front of its buffer, and a register on a net that also drives buffers
# gets a BUFx4 of its own. Each step adds about 13 ps, and the pass runs
# twice.
set early_limit 20
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set delay_count 0
for {set round 0} {$round < 2} {incr round} {
  sta::set_cmd_scene [sta::find_scene ss]
  sta::find_timing
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} continue
    lappend arrivals [list $iterm $arrival]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
  set early_nets [dict create]
  foreach entry $arrivals {
    lassign $entry iterm arrival
    if {$arrival < $mean - $early_limit} { dict lappend early_nets [[$iterm getNet] getName] $iterm }
  }
  if {[dict size $early_nets] == 0} break
  dict for {net_name early_pins} $early_nets {
    set net [$block findNet $net_name]
    set driver ""
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} { set leaf 0 }
    }
    if {$driver ne "" && $leaf && [string match BUF* [[$driver getMaster] getName]]} {
      incr delay_count
      set delay [odb::dbInst_create $block $delay_master clkbuf_delay_$delay_count]
      set delayed [odb::dbNet_create $block clknet_delay_$delay_count]
      $delayed setSigType CLOCK
      set driver_input [$driver findITerm A]
      [$delay findITerm A] connect [$driver_input getNet]
      $driver_input disconnect
      $driver_input connect $delayed
      [$delay findITerm Y] connect $delayed
      lassign [lrange [$driver_input getAvgXY] 1 2] x y
      $delay setLocation [expr {int($x)}] [expr {int($y)}]
      $delay setPlacementStatus PLACED
      puts [format "Early leaf %s: %d registers, %s in front of %s" $net_name [llength $early_pins] \
        [$delay getName] [$driver getName]]
    } else {
      foreach iterm $early_pins {
        incr delay_count
        set delay [odb::dbInst_create $block $delay_master clkbuf_delay_$delay_count]
        set delayed [odb::dbNet_create $block clknet_delay_$delay_count]
        $delayed setSigType CLOCK
        set frozen [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $delayed
        [$iterm getInst] setDoNotTouch $frozen
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delayed
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        $delay setLocation [expr {int($x)}] [expr {int($y)}]
        $delay setPlacementStatus PLACED
        puts [format "Early register %s on %s: %s of its own" [[$iterm getInst] getName] $net_name [$delay getName]]
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "Early registers, round %d: mean %.1f ps, %d nets" [expr {$round + 1}] $mean [dict size $early_nets]]
}

report_clock_figures "Tree"

# Timing repair at both corners
# The constraints are read once more on the finished tree, so that the port
# budgets' reference pin is picked with its wires (see the ECO stage).
estimate_parasitics -placement
read_constraints
apply_fanout_limit
set_propagated_clock [all_clocks]
repair_timing -setup -repair_tns 100 -max_utilization 75
set hold_margin 15
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -max_utilization 75

# Legalization
# No optimize_mirroring: two runs of it on one database flipped different
# cells (four of 79,371), and the routes then parted.
detailed_placement
check_placement -verbose
global_connect

# Timing after the tree, with placement parasitics
estimate_parasitics -placement
set report_file $build_dir/cts_timing.rpt
foreach corner {ss ff} {
  puts [format "CTS timing at %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_clock_latency -clocks core_clk -scenes ss > $report_file
report_clock_latency -clocks core_clk -scenes ff >> $report_file
report_checks -path_delay max -corner ss -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -corner ff -digits 1 >> $report_file
report_clock_figures "Repaired tree"
report_design_area
puts "Timing paths in $report_file"

write_stage cts
