# Constraints of the final block as the top level reads them, for the mode that SIGNOFF_MODE names
# The SDC is written out flat, with each port budget's reference register
# resolved, so that it needs neither the project's scripts nor a mode variable.
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
  error "views_sdc: set SIGNOFF_MODE to func or shift"
}
source [file dirname [info script]]/kit.tcl
set mode $::env(SIGNOFF_MODE)
set views_dir [file normalize [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]]
file mkdir $views_dir

# Reference registers nearest the mean arrival at both corners
load_stage 6_final
foreach corner $kit_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $project_root/constraints/views/ibdfe.sdc

set sdc_file $views_dir/ibdfe_$mode.sdc
write_sdc -no_timestamp $sdc_file.raw
set stream [open $sdc_file.raw]
set constraints [read $stream]
close $stream
file delete $sdc_file.raw
set stream [open $sdc_file w]
puts $stream "# ibdfe in mode $mode, written by flow/views_sdc.tcl from the final database and constraints/views/ibdfe.sdc"
puts -nonewline $stream $constraints
close $stream
puts "Wrote $sdc_file"
