# Post-route repair on extracted parasitics
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/extract.tcl

load_stage route
set ::clock_tree_built 1
read_constraints
wire_parasitics
apply_dont_use
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
extract_routed $build_dir/eco.spef
report_corners "Routed timing"
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "Routed design rules: $slew_misses slew, $cap_misses capacitance misses"

# Extraction drops the router's patches, so an unchanged design is passed on
# as the routed database itself, and a repaired one is written before its
# own extraction.
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
    && $slew_misses == 0 && $cap_misses == 0} {
  puts "ECO: nothing to repair"
  file copy -force $build_dir/route.odb $build_dir/eco.odb
  file mtime $build_dir/eco.odb [clock seconds]
  puts "Wrote $build_dir/eco.odb"
  exit
}

# Cells before the repair
# Only new and resized cells may move, so that the other nets keep their guides.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# The resizer estimates the nets it touches from their Steiner trees and
# keeps the extracted figures for the rest.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -max_utilization 75

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend moved $inst
  }
}
puts "ECO: [llength $moved] cells new or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Routing again
# The detailed router takes every net from its guide again, and kept wires
# then stand in its way (824,312 markers at 30% of the first pass on a trial
# with only the touched nets cleared). Every wire is cleared and the updated
# guides are routed from scratch.
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
puts "ECO: [dict size $touched] nets on new or resized cells"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
global_connect
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set violations_report $build_dir/eco_drc.rpt
detailed_route -output_drc $violations_report -verbose 1
set violation_count 0
if {[file exists $violations_report]} {
  set stream [open $violations_report]
  set violation_count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
puts "Routed with $violation_count violations (details in $violations_report)"
write_stage eco

extract_routed $build_dir/eco.spef
report_corners "ECO timing"
puts "ECO design rules: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"
