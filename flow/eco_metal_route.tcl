# Scratch routing session and router check of the metal-only ECO
# The database is read from the held DEF, because the detailed router crashed
# on the same design read from an .odb.
source [file dirname [info script]]/kit.tcl

set scratch $::env(OUT)/scratch
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "route"}]

set stream [open $scratch/changed_nets.txt]
set changed [split [string trim [read $stream]] "\n"]
close $stream

# Router check of the spliced DEF
# In the scratch session the router checks new wires against special wiring
# for shorts and plain spacing only, and misses corner and end-of-line
# rules (M3 corner spacing at 20 nm, for one). The spliced result, with every
# net regular again, is therefore checked around each changed net, and a
# marker that names a changed net sends the stage round again.
if {$step eq "check"} {
  read_def $scratch/spliced.def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {2 * $dbu}]
  set markers [dict create]
  set index 0
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: net $name is not in the spliced DEF" }
    set boxes [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
    if {[llength $boxes] == 0} continue
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set report $scratch/check_[incr index].rpt
    drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]] -output_file $report -marker_name eco_$index
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach {whole type sources x0 y0 x1 y1 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
      set ours 0
      foreach source $sources {
        if {[string range $source 4 end] in $changed} { set ours 1 }
      }
      if {$ours} { dict set markers "$layer $x0 $y0 $x1 $y1" "$type: $sources" }
    }
  }
  set stream [open $scratch/check.txt w]
  dict for {place what} $markers { puts $stream "$place $what" }
  close $stream
  puts "ECO check: [dict size $markers] router markers on changed nets"
  exit
}

read_def $scratch/held.def
set block [ord::get_db_block]
set routed_nets 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name is not in the held DEF" }
  if {[$net isSpecial]} { error "eco: changed net $name is special" }
  incr routed_nets
}
puts "ECO routing: $routed_nets nets to route"

# Keepouts from the markers of earlier rounds
# A keepout covers the marker and 20 nm around it, the corner spacing, so
# that the new wire moves off the place.
set keepouts 0
if {[file exists $scratch/keepouts.txt]} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set stream [open $scratch/keepouts.txt]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line layer x0 y0 x1 y1
    set bloat 0.02
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {round(($x0 - $bloat) * $dbu)}] [expr {round(($y0 - $bloat) * $dbu)}] \
      [expr {round(($x1 + $bloat) * $dbu)}] [expr {round(($y1 + $bloat) * $dbu)}]
    incr keepouts
  }
  close $stream
}
puts "ECO routing: $keepouts keepouts"

# Changed nets only
# Every other net is special here, so neither router touches it. With
# nothing to route the router stops on an empty guide file.
if {$routed_nets == 0} {
  write_def $scratch/routed.def
  exit
}
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -allow_congestion -congestion_report_file $scratch/congestion.rpt

set violations_report $scratch/route_drc.rpt
# The router works on the changed nets only, so a marker that it cannot
# clear in a few iterations is left to the check and the next round.
detailed_route -output_drc $violations_report -verbose 1 -droute_end_iter 12
set violation_count 0
if {[file exists $violations_report]} {
  set stream [open $violations_report]
  set violation_count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
puts "ECO routing: $violation_count violations"

write_def $scratch/routed.def
