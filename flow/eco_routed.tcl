# ECO stage: routed database from the spliced DEF, checked and timed
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/eco_route.tcl

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT)
load_spliced $out_dir/scratch
set ::clock_tree_built 1
wire_parasitics

# Every net but the changed ones against the repaired database
write_def $out_dir/6_final.def
if {[catch {exec env OUT=$out_dir python3 $flow_dir/eco_metal.py compare 2>@1} compare_log]} {
  puts $compare_log
  puts "ECO error: nets other than the changed ones differ from the repaired database"
  exit 1
}
puts $compare_log
write_stage eco

extract_routed $build_dir/eco.spef
read_constraints
report_corners "ECO timing"
puts "ECO design rules: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"
