# Detailed routing
source [file dirname [info script]]/kit.tcl

load_stage groute
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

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
