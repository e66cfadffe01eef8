# Clock tree of core_clk at SS and FF in func and shift, from a database (ODB)
# Usage: ODB=build/flow/cts.odb [MAX_INSERTION_PS=350] [MAX_SKEW_PS=80] openroad -no_init -exit scripts/checks/clock_tree.tcl
# EXTRA_SDC=FILE adds constraints after the project's, such as a clock slew limit. SPEF=FILE
# gives a routed database's parasitics, which are otherwise extracted here.

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL clock_tree: no database (set ODB)"
  exit 1
}
set max_insertion [expr {[info exists ::env(MAX_INSERTION_PS)] ? $::env(MAX_INSERTION_PS) : 350}]
set max_skew [expr {[info exists ::env(MAX_SKEW_PS)] ? $::env(MAX_SKEW_PS) : 80}]
set script [file normalize [info script]]

# One session for each mode
# The SDC reads its mode once, so the script runs itself again for each mode
# and judges the lines that those sessions print.
if {![info exists ::env(CLOCK_TREE_MODE)]} {
  set failed 0
  foreach mode {func shift} {
    set ::env(CLOCK_TREE_MODE) $mode
    if {[catch {exec openroad -no_init -no_splash -exit $script 2>@1} output]} {
      set failed 1
    }
    foreach line [split $output "\n"] {
      if {[regexp {^(clock_tree|  |FAIL)} $line]} { puts $line }
    }
    if {![regexp -line {^clock_tree [a-z]+ [a-z]+:} $output]} {
      puts "FAIL clock_tree: the $mode session printed no figures"
      set failed 1
    }
  }
  if {$failed} {
    puts "FAIL clock_tree"
    exit 1
  }
  puts "PASS clock_tree"
  exit 0
}

# Views and constraints of this mode, with the tree built
set mode $::env(CLOCK_TREE_MODE)
source [file dirname $script]/../../flow/kit.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# so in shift every gated branch would look unclocked. We lift the case on
# scan_en here, since the clock paths are the same cells and wires in both modes.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Parasitics: extracted once routed, else estimated as in the flow
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed && [info exists ::env(SPEF)]} {
  foreach corner {ss ff} { read_spef -corner $corner $::env(SPEF) }
} elseif {$routed} {
  source [file dirname $script]/../../flow/extract.tcl
  extract_routed [file join [file dirname $::env(ODB)] clock_tree_$mode.spef]
} else {
  wire_parasitics
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Clock source behind a net, through buffers, inverters and clock gates
set source_of_net [dict create]
proc clock_source {net} {
  set trail {}
  set source open
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} break
    if {[dict exists $::source_of_net [$net getName]]} {
      set source [dict get $::source_of_net [$net getName]]
      break
    }
    lappend trail [$net getName]
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net ""
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { set net [$input getNet]; break }
      }
      if {$net eq ""} break
    } else {
      set source "logic"
      break
    }
  }
  foreach name $trail { dict set ::source_of_net $name $source }
  return $source
}

# Expected sinks: the clock pin of every register and latch, and the SRAMs'
# clock pins, whatever they are connected to
set sinks {}
foreach pin [all_registers -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {![string match ICG* [$master getName]] && ![$master isBlock]} { lappend sinks $pin }
}
set macro_sinks {}
foreach pin [get_pins -quiet {*/clk */rclk */wclk}] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend macro_sinks $pin }
}
if {[llength $macro_sinks] != 8} {
  puts "FAIL clock_tree: expected eight SRAM clock pins, found [llength $macro_sinks]"
  exit 1
}
set macro_names [lmap pin $macro_sinks { get_full_name $pin }]

# Rising arrival of core_clk at a pin in a scene: the late figure of report_arrival
proc core_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set report [sta::redirect_string_end]
  if {[regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} { return $late }
  return ""
}

set failed 0
set core_sinks {}
set missing {}
foreach pin [concat $sinks $macro_sinks] {
  set source [clock_source [[sta::sta_to_db_pin $pin] getNet]]
  if {$source eq "core_clk"} {
    lappend core_sinks $pin
  } elseif {$source ne "apb_clk"} {
    lappend missing "[get_full_name $pin] ($source)"
  }
}

# Insertion and skew at each corner
foreach corner {ss ff} {
  set arrivals {}
  foreach sink $core_sinks {
    set arrival [core_arrival $sink $corner]
    if {$arrival eq ""} {
      if {$corner eq "ss"} { lappend missing "[get_full_name $sink] (no core_clk arrival)" }
      continue
    }
    lappend arrivals [list $arrival [get_full_name $sink]]
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL clock_tree: no core_clk arrival at any sink in $mode"
    exit 1
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set total 0.0
  foreach entry $arrivals { set total [expr {$total + [lindex $entry 0]}] }
  set mean [expr {$total / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  set macro_latest {}
  foreach entry $arrivals {
    lassign $entry arrival name
    if {$name in $macro_names} { lappend macro_latest [format "%s %.0f" $name $arrival] }
  }
  set verdict ok
  if {$latest > $max_insertion || $skew > $max_skew} {
    set verdict over
    set failed 1
  }
  puts [format "clock_tree %s %s: core_clk insertion max %.1f mean %.1f ps, skew %.1f ps over %d sinks (limits %s, %s): %s" \
    $corner $mode $latest $mean $skew [llength $arrivals] $max_insertion $max_skew $verdict]
  puts "  earliest $earliest_pin, latest $latest_pin"
  puts "  SRAM clock pins (ps): [join $macro_latest {, }]"
}

if {[llength $missing] > 0} {
  set failed 1
  puts "clock_tree $mode: [llength $missing] expected sinks without core_clk or apb_clk"
  foreach line [lrange $missing 0 19] { puts "  missing $line" }
}

# Clock slew, where the SDC limits it on the clock path
set limits [dict create]
close [file tempfile sdc_copy .sdc]
write_sdc $sdc_copy
set stream [open $sdc_copy]
foreach line [split [read $stream] "\n"] {
  if {[regexp {set_max_transition\s+-clock_path\s+([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)} $line -> limit clocks]} {
    foreach clock $clocks { dict set limits $clock $limit }
  }
}
close $stream
file delete $sdc_copy

if {[dict size $limits] > 0} {
  set tree_pins {}
  foreach net [get_nets *] {
    set source [clock_source [sta::sta_to_db_net $net]]
    if {![dict exists $limits $source]} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend tree_pins [list $pin [dict get $limits $source]]
    }
  }
  foreach corner {ss ff} {
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach entry $tree_pins {
      lassign $entry pin limit
      set name [get_full_name $pin]
      sta::redirect_string_begin
      report_slews -scenes $corner -digits 3 $pin
      set report [sta::redirect_string_end]
      set slew 0.0
      foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $report] {
        if {$value > $slew} { set slew $value }
      }
      if {$slew > $worst} { set worst $slew; set worst_pin $name }
      if {$slew > $limit} { lappend over "$name [format %.1f $slew] ps (limit $limit)" }
    }
    puts [format "clock_tree %s %s: clock slew worst %.1f ps at %s over %d tree pins, %d over the SDC's limit" \
      $corner $mode $worst $worst_pin [llength $tree_pins] [llength $over]]
    foreach line [lrange $over 0 9] { puts "  slew $line" }
    if {[llength $over] > 0} { set failed 1 }
  }
}

if {$failed} {
  puts "FAIL clock_tree $mode"
  exit 1
}
exit 0
