# Clock tree figures of a stage at SS, on the session's parasitics
# Printed by the tree and global-route stages, so that a tree is judged
# before detailed routing. The own check of the routed design stays
# scripts/checks/clock_tree.tcl.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return ungated }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return open }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|HB)} $master]} { return logic }
    set net [[$inst findITerm A] getNet]
  }
  return open
}

proc report_clock_figures {label} {
  sta::set_cmd_scene [sta::find_scene ss]
  sta::find_timing

  # Arrivals by clock gate
  set groups [dict create]
  set arrivals {}
  foreach pin [concat [all_registers -clock core_clk -clock_pins] [get_pins -quiet {*/clk */rclk */wclk}]] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} continue
    set group [clock_gate_of [$iterm getNet]]
    if {[$master isBlock]} { append group " SRAMs" }
    dict lappend groups $group $arrival
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  set rows {}
  dict for {group values} $groups {
    set total [tcl::mathop::+ {*}$values]
    lappend rows [list $group [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  foreach row [lsort -real -index 3 $rows] {
    puts [format "%s clock group %-28s %5d sinks, min %6.1f mean %6.1f max %6.1f ps" $label {*}$row]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set total [tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]]
  puts [format "%s clock at ss: %d sinks, insertion mean %.1f max %.1f ps, skew %.1f ps (%s to %s)" $label \
    [llength $arrivals] [expr {$total / [llength $arrivals]}] [lindex $arrivals end 0] \
    [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] [lindex $arrivals 0 1] [lindex $arrivals end 1]]

  # Slew at every clock pin
  set worst 0.0
  set worst_pin ""
  set over 0
  set slow_pins {}
  foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > 50} {
        incr over
        lappend slow_pins [list $slew [get_full_name $pin] [$net getName]]
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "%s clock slew at ss: worst %.1f ps at %s, %d pins over 50 ps" $label $worst $worst_pin $over]
  foreach entry [lrange [lsort -real -decreasing -index 0 $slow_pins] 0 11] {
    puts [format "%s clock slew over 50 ps: %.1f ps at %s on %s" $label {*}$entry]
  }
}
