# Hold repair on the routed database, with extracted parasitics
source [file dirname [info script]]/kit.tcl

load_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
apply_dont_use
set_routing_layers -signal M2-M7 -clock M5-M7

# Extracted parasitics
# With placement estimates the tree stage left the scan inputs' first flops
# at +10 ps of hold. Extracted, the same paths miss by 30 to 40 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
foreach corner {ss ff} {
  puts [format "Routed timing at %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# Repair, and room for the new cells
global_route -start_incremental
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
detailed_placement
global_route -end_incremental

# Reroute what moved
set violations_report $build_dir/eco_drc.rpt
detailed_route -output_drc $violations_report -verbose 0
set violation_count 0
if {[file exists $violations_report]} {
  set stream [open $violations_report]
  set violation_count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
puts "ECO routed with $violation_count violations"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
foreach corner {ss ff} {
  puts [format "ECO timing at %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

write_stage eco
