# Global and detailed routing
source [file dirname [info script]]/kit.tcl

load_stage cts
set ::clock_tree_built 1
read_constraints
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

# Timing on global-route parasitics
estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts [format "Global-route timing at %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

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

# Detailed route
set violations_report $build_dir/route_drc.rpt
detailed_route \
  -output_drc $violations_report \
  -verbose 1

set violation_count 0
if {[file exists $violations_report]} {
  set stream [open $violations_report]
  set violation_count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
puts "Routed with $violation_count violations (details in $violations_report)"

write_stage route
