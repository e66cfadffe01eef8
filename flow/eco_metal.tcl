# Metal-only ECO on spare cells
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/eco_route.tcl

set flow_dir [file dirname [file normalize [info script]]]
set out_dir [file normalize $::env(OUT)]
set scratch $out_dir/scratch
file mkdir $scratch
set started [clock seconds]

# Change on the start database
# Net references are resolved before anything changes, then spares are mapped,
# pins cut and joined, and every unchanged net is held as special wiring.
set python_env [list env START=[file normalize $::env(START)] CHANGE=[file normalize $::env(CHANGE)] OUT=$out_dir]
if {[info exists ::env(REACH)]} { lappend python_env REACH=$::env(REACH) }
run_step change $scratch/change.log {*}$python_env openroad -python -no_splash -exit $flow_dir/eco_metal.py edit

# Routing of the changed nets, splice and router check
set round [route_changed_nets $flow_dir $out_dir $thread_count]
if {$round == 0} {
  puts "ECO error: the changed nets could not be routed without router markers"
  exit 1
}
set stream [open $scratch/check.txt]
set markers [string trim [read $stream]]
close $stream
set marker_count [expr {$markers eq "" ? 0 : [llength [split $markers "\n"]]}]

# Final database from the spliced DEF
load_spliced $scratch
set ::clock_tree_built 1
set block [ord::get_db_block]

set final_def $out_dir/6_final.def
write_db $out_dir/6_final.odb
write_def $final_def
write_verilog $out_dir/6_final.v
puts "Wrote $out_dir/6_final.odb, 6_final.def and 6_final.v"

# Every unchanged net, the cells and the supplies against the start
set compared [expr {![catch {exec env OUT=$out_dir python3 $flow_dir/eco_metal.py compare 2>@1} compare_log]}]
puts $compare_log

# KLayout technology, a run-time copy of the kit's
# Its LEF paths count from the DEF's folder. Written elsewhere, the GDS loses
# its vias with only a warning.
set lef_files [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lef_files $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
  lappend lef_files $kit/lef/$macro.lef
}
set lef_entries ""
foreach lef $lef_files {
  set relative [exec realpath --relative-to=$out_dir $lef]
  append lef_entries "<lef-files>$relative</lef-files>"
}
set stream [open $kit/KLayout/asap7.lyt]
set technology [read $stream]
close $stream
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set technology_file $out_dir/klayout.lyt
set stream [open $technology_file w]
puts -nonewline $stream $technology
close $stream

# GDS
set cell_gds [lmap vt $vt_tags { string cat $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set final_gds $out_dir/6_final.gds
exec klayout -zz \
  -rd design_name=ibdfe \
  -rd in_def=$final_def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$final_gds \
  -rd tech_file=$technology_file \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py \
  > $scratch/gds.log 2>@1
puts "Wrote $final_gds"

# Timing on extracted parasitics, constraints after them as in finish
extract_routed $out_dir/6_final.spef
read_constraints
report_corners "ECO timing"

# Report
set stream [open $scratch/mapping.txt]
set mapping [split [string trim [read $stream]] "\n"]
close $stream
set stream [open $scratch/changed_nets.txt]
set changed [split [string trim [read $stream]] "\n"]
close $stream
set stream [open $scratch/splice_summary.txt]
set summary [read $stream]
close $stream
regexp -line {^violations (\S+)} $summary -> violation_count
regexp -line {^layers (.*)$} $summary -> changed_layers

set report [open $out_dir/eco_report.txt w]
puts $report "Start: [file normalize $::env(START)]"
puts $report "Change: [file normalize $::env(CHANGE)]"
puts $report ""
puts $report "Gates mapped: [llength $mapping]"
puts $report [format "  %-16s %-6s %-22s %18s %10s %10s" gate func spare "location (um)" "centroid" "max load"]
foreach line $mapping {
  if {$line eq ""} continue
  lassign $line name function spare x y distance load_distance
  puts $report [format "  %-16s %-6s %-22s %8.3f %9.3f %8.2f um %7.2f um" $name $function $spare $x $y $distance $load_distance]
}
puts $report ""
puts $report "Nets rerouted: [llength $changed]"
foreach name $changed { puts $report "  $name" }
puts $report ""
puts $report "Layers with changed shapes: $changed_layers"
puts $report "Routing violations: $violation_count"
puts $report "Router check of the spliced DEF: $marker_count markers on changed nets, after $round rounds"
puts $report "Unchanged nets, cells and supplies as at the start: [expr {$compared ? "yes" : "NO"}]"
foreach line [split $compare_log "\n"] {
  if {[string match "ECO compare:*" $line]} { puts $report "  [string range $line 13 end]" }
}
puts $report ""
foreach corner {ss ff} {
  puts $report [format "Timing at %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts $report "Run time: [expr {[clock seconds] - $started}] s"
close $report
puts "Wrote $out_dir/eco_report.txt"
if {!$compared || $violation_count > 0} {
  puts "ECO: unchanged nets differ or routing left violations"
  exit 1
}
