# Global routing and timing repair on its parasitics
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/clock_report.tcl

load_stage cts
set ::clock_tree_built 1
wire_parasitics
apply_dont_use

# Layers
# M8 and M9 belong to the top level, so nothing of ours goes above M7. Clock
# nets stay on M5 to M7, as the tree was estimated.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
set congestion_report $build_dir/route_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
report_wire_length -net * -global_route -summary
estimate_parasitics -global_routing

# Constraints after the parasitics, so that the port budgets' reference pin
# is picked on the routed tree's estimate (as in the ECO stage)
read_constraints
apply_fanout_limit
report_corners "Global-route timing"
puts "Global-route design rules: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"
report_clock_figures "Global-route"
set report_file $build_dir/groute_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $report_file
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report_file

# Repair on global-route parasitics
# The margins cover the step from global-route estimates to extraction, which
# was 7 ps of setup and a few ps of hold on the first routed run. Hold at FF
# fell 9 ps from here to the routed database in signoff-3 (+8.4 to -0.4), so
# its margin is 15 ps, which keeps the ECO stage's full reroute away.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 75

# Power recovery
# Cells with slack to spare are downsized or moved to a slower flavour. The
# recovery heeds no slew limit: on its first trial it downsized drivers of
# wide nets and left 4,572 pins over the kit's 320 ps (up to 855 ps), and
# design repair then stopped at the loads of nets into the clock gates,
# which are fixed (RSZ-3006 on the scan enable, and on enable_wlane once the
# wide nets were held). Drivers of nets with more than eight loads or with a
# clock gate among them are held out of it. It also took the worst setup
# slack from 15.2 to 7.6 ps, so setup repair runs again after it with the
# margin above, and hold repair comes last, on the recovered paths.
set held_drivers {}
set to_hold {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
  set driver ""
  set loads 0
  set fixed_load 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
      if {[[$iterm getInst] isDoNotTouch]} { set fixed_load 1 }
    }
  }
  if {$driver eq "" || ($loads <= 8 && !$fixed_load) || [$driver isDoNotTouch]} continue
  lappend to_hold $driver
}
foreach driver [lsort -unique $to_hold] {
  $driver setDoNotTouch 1
  lappend held_drivers $driver
}
puts "Power recovery: [llength $held_drivers] drivers of wide nets held"
repair_timing -recover_power 100
foreach driver $held_drivers { $driver setDoNotTouch 0 }
report_corners "Recovered global-route timing"
puts "Recovered design rules: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 75

repair_timing -hold -hold_margin 15 -max_buffer_percent 10 -max_utilization 75
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corners "Repaired global-route timing"
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner ff -digits 1 >> $report_file
puts "Repaired design rules: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"
report_clock_figures "Repaired global-route"
report_fanout_limit "Repaired global-route"

# Antennas, where the technology has rules (ASAP7 has none)
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { incr antenna_rules }
}
if {$antenna_rules > 0} {
  repair_antennas -iterations 5
} else {
  puts "Antenna repair skipped: no antenna rules in the technology"
}

write_stage groute
