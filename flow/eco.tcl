# Post-route repair on extracted parasitics
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/eco_route.tcl

load_stage route
set ::clock_tree_built 1
wire_parasitics
apply_dont_use
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]

# Constraints after extraction
# Every port budget counts from the register clock pin nearest the mean
# arrival, picked when the constraints are read. Read before the parasitics,
# they took a pin that arrived 11 ps early once extracted, so every core_clk
# port path read 11 ps short of sign-off's hold at SS (6.5 ps at FF) and as
# much over its setup.
extract_routed $build_dir/eco.spef
read_constraints
apply_fanout_limit
report_corners "Routed timing"
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "Routed design rules: $slew_misses slew, $cap_misses capacitance misses"

# Clock slew on the routed tree
# The specification allows 60 ps at every clock pin at TT, and the tree's
# estimate misses some nets between buffers by up to 1.8 times (route-5).
# A clock net with a pin over 58 ps at SS here gets a BUFx24 driver. TT read
# 0.93 times SS in route-5 and 0.99 times in signoff-3, so 58 ps at SS comes
# to 54 to 57 ps at TT. Every change here costs a full reroute of about 50
# minutes, which a dummy load of the tree at 55.9 ps set off in signoff-4.
set clock_slew_limit 58
set strong_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
sta::set_cmd_scene [sta::find_scene ss]
sta::find_timing
set clock_upsizes {}
set clock_slew_left 0
foreach sta_net [get_nets *] {
  set net [sta::sta_to_db_net $sta_net]
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  }
  if {$worst <= $clock_slew_limit} continue
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
      || [[$driver getMaster] getName] eq [$strong_buffer getName]} {
    puts [format "Routed clock net %s: %.1f ps at %s, no stronger driver" [$net getName] $worst $worst_pin]
    incr clock_slew_left
    continue
  }
  puts [format "Routed clock net %s: %.1f ps at %s, driver %s to %s" [$net getName] $worst $worst_pin \
    [$driver getName] [$strong_buffer getName]]
  lappend clock_upsizes $driver
}
puts "Routed clock nets over $clock_slew_limit ps at SS: [expr {[llength $clock_upsizes] + $clock_slew_left}],\
  [llength $clock_upsizes] to strengthen"

# Extraction drops the router's patches, so an unchanged design is passed on
# as the routed database itself, and a repaired one is written before its
# own extraction.
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
    && $slew_misses == 0 && $cap_misses == 0 && [llength $clock_upsizes] == 0} {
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
foreach driver $clock_upsizes { $driver swapMaster $strong_buffer }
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

# Routing again, changed nets only
# The detailed router, run on the whole database, rips up and reroutes
# neighbouring wires too, so a repair used to cost a full reroute of about
# 50 minutes. The nets on new or resized cells are now routed in a scratch
# session in which every other net is held as special wiring, as in the
# metal-only stage, and the result is built from the spliced DEF.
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

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $build_dir/eco_routing
set scratch $out_dir/scratch
file delete -force $out_dir
file mkdir $scratch
set stream [open $scratch/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $stream $name }
close $stream
set stream [open $scratch/boxes.txt w]
set margin [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
foreach inst $moved {
  set box [$inst getBBox]
  puts $stream "[expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]"
}
close $stream
write_db $scratch/repaired.odb
run_step hold $scratch/hold.log env START=$scratch/repaired.odb ROUTED=$build_dir/route.odb OUT=$out_dir \
  openroad -python -no_splash -exit $flow_dir/eco_metal.py hold
set stream [open $scratch/hold.log]
foreach line [split [read $stream] "\n"] {
  if {[string match "ECO hold:*" $line]} { puts $line }
}
close $stream
set rounds [route_changed_nets $flow_dir $out_dir $thread_count]

# Routed database, its check against the repaired one, and its timing
if {$rounds > 0} {
  puts "Routed the changed nets in $rounds rounds"
  run_step routed $build_dir/logs/eco_routed.log env BUILD_DIR=$build_dir OUT=$out_dir THREADS=$thread_count \
    openroad -no_init -no_splash -exit $flow_dir/eco_routed.tcl
  set stream [open $build_dir/logs/eco_routed.log]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(ECO|Wrote|Routed)} $line]} { puts $line }
  }
  close $stream
  exit
}

# Whole design routed again
# Where the held wires leave the changed nets no clean route, every wire is
# cleared and the updated guides are routed from scratch.
puts "ECO: routing the whole design again"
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
read_constraints
report_corners "ECO timing"
puts "ECO design rules: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"
