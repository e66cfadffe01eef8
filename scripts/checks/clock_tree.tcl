# Clock trees of core_clk and apb_clk at SS, TT and FF in func and shift, from a database (ODB)
# Usage: ODB=build/flow/cts.odb [SPEF=FILE] [MAX_INSERTION_PS=350] [MAX_SKEW_PS=80] [MAX_CLOCK_SLEW_PS=60]
#        openroad -no_init -exit scripts/checks/clock_tree.tcl
# EXTRA_SDC=FILE adds constraints after the project's. Without SPEF, a routed
# database is extracted here and an unrouted one gets placement estimates.

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL clock_tree: no database (set ODB)"
  exit 1
}
if {[info exists ::env(SPEF)] && ![file readable $::env(SPEF)]} {
  puts "FAIL clock_tree: no parasitics at SPEF=$::env(SPEF)"
  exit 1
}
set max_insertion [expr {[info exists ::env(MAX_INSERTION_PS)] ? $::env(MAX_INSERTION_PS) : 350}]
set max_skew [expr {[info exists ::env(MAX_SKEW_PS)] ? $::env(MAX_SKEW_PS) : 80}]
set max_slew [expr {[info exists ::env(MAX_CLOCK_SLEW_PS)] ? $::env(MAX_CLOCK_SLEW_PS) : 60}]
set corners {ss tt ff}
set judged_corners {ss ff}
set slew_corner tt
set script [file normalize [info script]]

# One session for each mode
# The SDC reads its mode once, so the script runs itself again for each mode
# and judges the lines that those sessions print. A session that crashes or
# leaves out a corner fails the check.
if {![info exists ::env(CLOCK_TREE_MODE)]} {
  set failed 0
  foreach mode {func shift} {
    set ::env(CLOCK_TREE_MODE) $mode
    set start [clock seconds]
    if {[catch {exec openroad -no_init -no_splash -exit $script 2>@1} output]} {
      set failed 1
    }
    foreach line [split $output "\n"] {
      if {[regexp {^(clock_tree|  |FAIL|Error|\[ERROR)} $line]} { puts $line }
    }
    set expected {}
    foreach corner $corners {
      lappend expected "$corner core_clk insertion" "^clock_tree $corner $mode: core_clk insertion max \[0-9.\]+ "
      lappend expected "$corner clock slew" "^clock_tree $corner $mode: clock slew worst \[0-9.\]+ ps at \\S+ "
    }
    lappend expected "ss arrivals by clock gate" "^clock_tree ss $mode: core_clk arrivals by clock gate"
    foreach {figure pattern} $expected {
      if {![regexp -line $pattern $output]} {
        puts "FAIL clock_tree: the $mode session printed no $figure figures"
        set failed 1
      }
    }
    puts "clock_tree $mode: session took [expr {[clock seconds] - $start}] s"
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
set ::env(KIT_CORNERS) $corners
source [file dirname $script]/../../flow/kit.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}

# The figures below are read as ps, so the session must time in ps
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  puts "FAIL clock_tree $mode: time unit is [sta::unit_scale time] s, not 1 ps"
  exit 1
}

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# so in shift every gated branch would look unclocked. We lift the case on
# scan_en here, since the clock paths are the same cells and wires in both modes.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Parasitics
# A single read_spef without -corner gave other TT slews than one read for
# each corner, so the file is read once per corner as in the flow.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(SPEF)]} {
  foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
  puts "clock_tree $mode: parasitics from $::env(SPEF)"
} elseif {$routed} {
  source [file dirname $script]/../../flow/extract.tcl
  close [file tempfile extracted clock_tree.spef]
  extract_routed $extracted
  read_spef -corner tt $extracted
  file delete $extracted
  puts "clock_tree $mode: parasitics extracted from the routed database"
} else {
  wire_parasitics
  source [file dirname $script]/../../flow/clock_rc.tcl
  estimate_parasitics -placement
  puts "clock_tree $mode: parasitics estimated from placement"
}

# Clock trace behind a net, through buffers, inverters and clock gates
# Each net maps to {source gate buffers inverters}: the clock port (or open or
# logic), the nearest clock gate upstream, and the repeaters up to the port.
set trace_of_net [dict create]
proc clock_trace {net} {
  if {$net eq "NULL" || $net eq ""} { return {open "" 0 0} }
  set name [$net getName]
  if {[dict exists $::trace_of_net $name]} { return [dict get $::trace_of_net $name] }
  set result {logic "" 0 0}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; break }
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set result [list [[lindex $bterms 0] getName] "" 0 0]
  } elseif {$driver eq ""} {
    set result {open "" 0 0}
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lassign [clock_trace [[$inst findITerm CLK] getNet]] source gate buffers inverters
      set result [list $source [$inst getName] $buffers $inverters]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet]; break }
      }
      lassign [clock_trace $input] source gate buffers inverters
      if {[string match INV* $master]} { incr inverters } else { incr buffers }
      set result [list $source $gate $buffers $inverters]
    }
  }
  dict set ::trace_of_net $name $result
  return $result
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
  puts "FAIL clock_tree $mode: expected eight SRAM clock pins, found [llength $macro_sinks]"
  exit 1
}
set macro_names [lmap pin $macro_sinks { get_full_name $pin }]

set failed 0
set core_sinks {}
set missing {}
foreach pin [concat $sinks $macro_sinks] {
  set source [lindex [clock_trace [[sta::sta_to_db_pin $pin] getNet]] 0]
  if {$source eq "core_clk"} {
    lappend core_sinks $pin
  } elseif {$source ne "apb_clk"} {
    lappend missing "[get_full_name $pin] ($source)"
  }
}

# Late rising arrival of core_clk at a pin in a scene, in ps
# The arrival is read from the pin's paths, whose tags name the scene and the
# clock edge. Reading paths starts no search, so the timing is found first.
sta::find_timing
proc core_arrival {pin scene} {
  set edge_time [[sta::find_clock core_clk] time rise]
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ $scene \\^max core_clk \\^ \\(clock prop\\)" [$path tag]]} continue
      set arrival [expr {([$path arrival] - $edge_time) * 1e12}]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
  }
  return $latest
}

# Insertion and skew at each corner, judged at SS and FF
set arrival_at [dict create]
foreach corner $corners {
  set arrivals {}
  foreach sink $core_sinks {
    set arrival [core_arrival $sink $corner]
    if {$arrival eq ""} {
      lappend missing "[get_full_name $sink] (no core_clk arrival at $corner)"
      continue
    }
    lappend arrivals [list $arrival [get_full_name $sink]]
    dict set arrival_at $corner $sink $arrival
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL clock_tree $mode: no core_clk arrival at any sink at $corner"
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
  if {$corner ni $judged_corners} {
    set verdict "not judged"
  } elseif {$latest > $max_insertion || $skew > $max_skew} {
    set verdict over
    set failed 1
  } else {
    set verdict ok
  }
  puts [format "clock_tree %s %s: core_clk insertion max %.1f mean %.1f ps, skew %.1f ps over %d sinks (limits %s, %s): %s" \
    $corner $mode $latest $mean $skew [llength $arrivals] $max_insertion $max_skew $verdict]
  puts "  earliest $earliest_pin, latest $latest_pin"
  puts "  SRAM clock pins (ps): [join $macro_latest {, }]"
}

# Arrivals by clock gate at SS
# Registers and SRAMs behind the same gate are listed apart. Buffers and
# inverters are counted from the core_clk port to the gate's CLK pin.
set groups [dict create]
foreach sink $core_sinks {
  if {![dict exists $arrival_at ss $sink]} continue
  set gate [lindex [clock_trace [[sta::sta_to_db_pin $sink] getNet]] 1]
  set kind [expr {[get_full_name $sink] in $macro_names ? "SRAM" : "registers"}]
  dict lappend groups [list $gate $kind] [dict get $arrival_at ss $sink]
}
set rows {}
dict for {key values} $groups {
  lassign $key gate kind
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  if {$gate eq ""} {
    set label "ungated $kind"
    set buffers -
    set inverters -
  } else {
    set label "[string map {\\ {}} $gate] $kind"
    lassign [clock_trace [[[$block findInst $gate] findITerm CLK] getNet]] source upstream buffers inverters
  }
  lappend rows [list [expr {$total / [llength $values]}] $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $buffers $inverters]
}
puts "clock_tree ss $mode: core_clk arrivals by clock gate (ps), [dict size $groups] groups"
puts [format "  %-44s %6s %7s %7s %7s %8s %9s" group sinks min mean max buffers inverters]
foreach row [lsort -real -index 0 $rows] {
  lassign $row mean label count earliest latest buffers inverters
  puts [format "  %-44s %6d %7.1f %7.1f %7.1f %8s %9s" $label $count $earliest $mean $latest $buffers $inverters]
}

if {[llength $missing] > 0} {
  set failed 1
  puts "clock_tree $mode: [llength $missing] expected sinks without core_clk or apb_clk"
  foreach line [lrange $missing 0 19] { puts "  missing $line" }
}

# Clock slew at every pin of both trees, judged at TT
# The slew of a pin is the worse of its late rise and fall, read from the
# timing graph for one scene at a time.
set tree_pins {}
foreach net [get_nets *] {
  if {[lindex [clock_trace [sta::sta_to_db_net $net]] 0] in {core_clk apb_clk}} {
    lappend tree_pins {*}[get_pins -quiet -of_objects $net]
  }
}
if {[llength $tree_pins] < [llength $core_sinks]} {
  puts "FAIL clock_tree $mode: [llength $tree_pins] clock tree pins for [llength $core_sinks] core_clk sinks"
  exit 1
}

foreach corner $corners {
  set scene [sta::find_scene $corner]
  set slews {}
  set unparsed {}
  foreach pin $tree_pins {
    set slew ""
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge [list $scene] max 0 3]
        if {![string is double -strict $value]} {
          lappend unparsed "[get_full_name $pin] $edge '$value'"
          continue
        }
        if {$slew eq "" || $value > $slew} { set slew $value }
      }
    }
    if {$slew eq ""} {
      lappend unparsed "[get_full_name $pin] without a slew"
    } else {
      lappend slews [list $slew [get_full_name $pin]]
    }
  }
  if {[llength $unparsed] > 0} {
    set failed 1
    puts "FAIL clock_tree $corner $mode: [llength $unparsed] clock slews unparsed"
    foreach line [lrange $unparsed 0 9] { puts "  unparsed $line" }
  }
  if {[llength $slews] == 0} {
    puts "FAIL clock_tree $mode: no clock slew at $corner"
    exit 1
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  lassign [lindex $slews 0] worst worst_pin
  set over {}
  foreach entry $slews {
    if {[lindex $entry 0] <= $max_slew} break
    lappend over $entry
  }
  if {$corner ne $slew_corner} {
    set verdict "not judged"
  } elseif {[llength $over] > 0} {
    set verdict over
    set failed 1
  } else {
    set verdict ok
  }
  puts [format "clock_tree %s %s: clock slew worst %.1f ps at %s over %d tree pins, %d over %s ps: %s" \
    $corner $mode $worst $worst_pin [llength $slews] [llength $over] $max_slew $verdict]
  foreach entry [lrange $over 0 9] {
    puts [format "  slew %.1f ps %s" {*}$entry]
  }
}

if {$failed} {
  puts "FAIL clock_tree $mode"
  exit 1
}
exit 0
