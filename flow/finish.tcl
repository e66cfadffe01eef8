# Fill, final database, netlist and GDS
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/extract.tcl

load_stage eco
set ::clock_tree_built 1

# Fill
# Plain fillers only, since decap cells added after routing can break spacing
# to the wires already there. Each threshold flavour has its own implant, so
# every flavour needs its own fillers.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Port names
# A net that carries an output port's name without being on that port would
# be written out as the port. Databases stitched before the tie net was
# renamed have one (scan_out[0] on the tie-low cell).
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  $net rename "[$bterm getName]_tie"
  puts "Renamed net [$bterm getName], which is not on its port"
}

# Final views
# The database and the DEF are written before extraction, which drops the
# router's patches.
set final_def $build_dir/6_final.def
write_db $build_dir/6_final.odb
write_def $final_def
write_verilog $build_dir/6_final.v
puts "Wrote $build_dir/6_final.odb, 6_final.def and 6_final.v"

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
set def_folder [file dirname $final_def]
set lef_entries ""
foreach lef $lef_files {
  set relative [exec realpath --relative-to=$def_folder $lef]
  append lef_entries "<lef-files>$relative</lef-files>"
}
set stream [open $kit/KLayout/asap7.lyt]
set technology [read $stream]
close $stream
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set technology_file $build_dir/klayout.lyt
set stream [open $technology_file w]
puts -nonewline $stream $technology
close $stream

# GDS
# The SRAMs are kept as empty abstracts: the kit has no layout for the
# fakeregfile (nor for fakeram7_128x64), so they are allowed to stay empty.
set cell_gds [lmap vt $vt_tags { string cat $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set final_gds $build_dir/6_final.gds
exec klayout -zz \
  -rd design_name=ibdfe \
  -rd in_def=$final_def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$final_gds \
  -rd tech_file=$technology_file \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py \
  > $build_dir/logs/gds.log 2>@1
puts "Wrote $final_gds"

# Timing on extracted parasitics
# The constraints follow the parasitics, as in the ECO stage.
extract_routed $build_dir/6_final.spef
read_constraints
report_corners "Final timing"
set report_file $build_dir/final_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $report_file
report_checks -path_delay max -corner ss -digits 1 >> $report_file
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -corner ff -digits 1 >> $report_file
report_design_area
