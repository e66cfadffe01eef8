# Detailed routing
source [file dirname [info script]]/kit.tcl

load_stage groute
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

# Wide clock nets
# On the first routed run, leaf nets spanning 75 to 90 um from their buffer
# reached 81 ps of slew at TT at their far registers (60 allowed), almost all
# of it in the wire's resistance. Every clock net that spans more than 40 um
# is drawn at double width and wide-metal spacing, which halves it. The rule
# is given only now, because incremental global routing stopped on such nets
# (GRT-0228, 65,450 tracks of usage on one edge).
create_ndr -name clock_wide \
  -width {M5 0.048 M6 0.064 M7 0.064} \
  -spacing {M5 0.072 M6 0.072 M7 0.072}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wide_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [lrange [$iterm getAvgXY] 1 2]
    } else {
      lappend sinks [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {$driver eq ""} continue
  lassign $driver driver_x driver_y
  set span 0
  foreach sink $sinks {
    lassign $sink x y
    set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$span > 40 * $dbu} {
    assign_ndr -ndr clock_wide -net [$net getName]
    incr wide_nets
  }
}
puts "Clock nets at double width: $wide_nets"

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
