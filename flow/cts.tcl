# Clock tree synthesis and timing repair
source [file dirname [info script]]/kit.tcl

load_stage place
read_constraints
wire_parasitics
apply_dont_use
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]

# The kit estimates clock wires at 51 ohm/um. The tree is routed on M5 and
# above, so clock wires take M5's figures instead.
set_wire_rc -clock -layer M5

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
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable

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

# SRAM clock pins back on their branches
# The workspace SRAMs go on the read-capture branch (u_cg_wsrd), the others on
# the memory-interface branch (u_cg_mem). Each pin gets a buffer of its own,
# placed beside it and fed from two levels above the nearest leaf. Hung on the
# leaf itself, an SRAM came 30 to 50 ps after that leaf's registers, because
# its pin is large and up to 28 um away. Fed from one level above, the two
# workspace SRAMs that lie 30 um from any leaf came 365 ps after the clock at
# SS, against 350 allowed.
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

  set leaf_driver ""
  foreach candidate [$best_net getITerms] {
    if {[$candidate isOutputSignal]} { set leaf_driver [$candidate getInst] }
  }
  set feed [[$leaf_driver findITerm A] getNet]
  foreach candidate [$feed getITerms] {
    if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
      set feed [[[$candidate getInst] findITerm A] getNet]
    }
  }
  set name "[$inst getName]_$pin_name"
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set branch [odb::dbNet_create $block clknet_sram_$name]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  set side [expr {$best_x < $pin_x ? -3 : 3}]
  $buffer setLocation [expr {int($pin_x + $side * $dbu)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock %s/%s below %s (%s), nearest leaf driver %.1f um away" [$inst getName] \
    $pin_name [$feed getName] $gate_name [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Constraints with the tree built
# Port budgets now count from the registers' mean arrival (reference pins).
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Timing repair at both corners
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 75
set hold_margin 15
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -max_utilization 75

# Legalization
detailed_placement
optimize_mirroring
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
report_design_area
puts "Timing paths in $report_file"

write_stage cts
