# Trial of the hand-off views at one corner, as a top level reads them
# Usage: VIEWS_DIR=build/flow/views CORNER=ss FINAL_DEF=build/flow/6_final.def openroad -no_init -exit scripts/views/trial.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc finish {} {
  if {[llength $::failures]} {
    foreach message [lrange $::failures 0 49] { puts "FAIL views_trial: $message" }
    if {[llength $::failures] > 50} { puts "FAIL views_trial: [expr {[llength $::failures] - 50}] more" }
    puts "views_trial $::corner: FAILED ([llength $::failures])"
    exit 1
  }
  puts "views_trial $::corner: passed"
  exit 0
}

# Inputs
set corner "?"
foreach name {VIEWS_DIR CORNER FINAL_DEF FLOW_HOME} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {[llength $failures]} finish
set corner $::env(CORNER)
if {$corner ni {ss ff}} {
  fail "unknown corner '$corner' (ss or ff)"
  finish
}
set views_dir $::env(VIEWS_DIR)
set kit $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set block_lef $views_dir/ibdfe.lef
set model_file $views_dir/ibdfe_$corner.lib
set top_file [file dirname [file normalize [info script]]]/test_top.v
set def_file $::env(FINAL_DEF)
foreach file [list $tech_lef {*}$cell_lefs $block_lef $model_file $top_file $def_file] {
  if {![file isfile $file]} { fail "missing $file" }
}
if {[llength $failures]} finish

# A fresh session: kit LEFs, the abstract, one model and the test top
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $block_lef
read_liberty $model_file
read_verilog $top_file
link_design views_top

# Block outline and pins in the final DEF
set stream [open $def_file]
set def_text [read $stream]
close $stream
if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $def_text -> die_width die_height]} {
  fail "no DIEAREA from the origin in $def_file"
  finish
}
set first [string first "\nPINS " $def_text]
set last [string first "\nEND PINS" $def_text]
if {$first < 0 || $last < 0} {
  fail "no PINS section in $def_file"
  finish
}
set def_pins [dict create]
set def_directions [dict create]
set name ""
set port_shapes {}
foreach line [split [string range $def_text $first+1 $last-1] "\n"] {
  set line [string trim $line]
  if {[regexp {^PINS \d+ ;$} $line]} continue
  if {[regexp {^- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\S+) \+ USE \S+$} $line -> name direction]} {
    dict set def_directions $name $direction
    dict set def_pins $name {}
  } elseif {$line eq "+ PORT"} {
    set port_shapes {}
  } elseif {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x0 y0 x1 y1]} {
    lappend port_shapes [list $layer $x0 $y0 $x1 $y1]
  } elseif {[regexp {^\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$} $line -> x y orient]} {
    if {$orient ne "N"} { fail "DEF pin $name is placed $orient, which the trial does not turn" }
    foreach shape $port_shapes {
      lassign $shape layer x0 y0 x1 y1
      dict lappend def_pins $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    set port_shapes {}
  } else {
    fail "unparsed DEF line: $line"
  }
}
unset def_text

# Block outline and pins in the abstract
set master [[ord::get_db] findMaster ibdfe]
if {$master eq "NULL"} {
  fail "no macro ibdfe in $block_lef"
  finish
}
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
  fail "abstract is [$master getWidth] by [$master getHeight], the DEF's die $die_width by $die_height (database units)"
}
set lef_pins [dict create]
set lef_directions [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set lef_directions $name [$mterm getIoType]
  dict set lef_pins $name {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend lef_pins $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Compare pins, layers, shapes and edges
proc edge_of {shapes} {
  set edges {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == 0} { lappend edges W }
    if {$x1 == $::die_width} { lappend edges E }
    if {$y0 == 0} { lappend edges S }
    if {$y1 == $::die_height} { lappend edges N }
  }
  set edges [lsort -unique $edges]
  return [expr {[llength $edges] ? [join $edges ""] : "inside"}]
}

proc layers_of {shapes} {
  return [join [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] ","]
}

set pin_differences 0
foreach name [lsort [dict keys $def_pins]] {
  if {![dict exists $lef_pins $name]} {
    fail "pin $name is in the DEF, not in the abstract"
    incr pin_differences
  }
}
set summary [dict create]
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $def_pins $name]} {
    fail "pin $name is in the abstract, not in the DEF"
    incr pin_differences
    continue
  }
  set lef_shapes [lsort [dict get $lef_pins $name]]
  set def_shapes [lsort [dict get $def_pins $name]]
  set lef_place "[edge_of $lef_shapes] [layers_of $lef_shapes]"
  set def_place "[edge_of $def_shapes] [layers_of $def_shapes]"
  dict incr summary "$lef_place [dict get $lef_directions $name]"
  if {$lef_place ne $def_place} {
    fail "pin $name: abstract $lef_place, DEF $def_place"
    incr pin_differences
  } elseif {$lef_shapes ne $def_shapes} {
    fail "pin $name: shapes differ, abstract $lef_shapes, DEF $def_shapes"
    incr pin_differences
  }
  if {[dict get $lef_directions $name] ne [dict get $def_directions $name]} {
    fail "pin $name: abstract [dict get $lef_directions $name], DEF [dict get $def_directions $name]"
    incr pin_differences
  }
}
puts "Abstract against [file tail $def_file]: [dict size $lef_pins] pins, $pin_differences differences"
puts [format "  %-7s %-6s %-9s %5s" edge layer direction pins]
foreach key [lsort [dict keys $summary]] {
  puts [format "  %-7s %-6s %-9s %5d" {*}$key [dict get $summary $key]]
}

# Obstructions: every layer from M1 to M7, clear of the signal pins
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstructions $layer]} { fail "no obstruction on $layer" }
}
set covered 0
dict for {name shapes} $lef_pins {
  if {$name in {VDD VSS}} continue
  foreach shape $shapes {
    lassign $shape layer px0 py0 px1 py1
    if {![dict exists $obstructions $layer]} continue
    foreach box [dict get $obstructions $layer] {
      lassign $box x0 y0 x1 y1
      if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
        fail "obstruction on $layer covers pin $name"
        incr covered
        break
      }
    }
  }
}
puts "Obstruction layers: [lsort [dict keys $obstructions]], $covered pins covered"

# Clock arrivals and the block's own slack, from the model's head
set stream [open $model_file]
set model_text [read $stream]
close $stream
set arrival [dict create]
foreach clock {core_clk apb_clk} {
  if {[regexp -line "^ \\* +$clock +(-?\[0-9.\]+) ps$" $model_text -> value]} {
    dict set arrival $clock $value
  } else {
    fail "no mean arrival of $clock in [file tail $model_file]"
  }
}
set block_slack [dict create]
foreach row [regexp -all -inline -line {^ \* +([a-z]+) +(in|out) +(-?[0-9.]+) +(-?[0-9.]+)$} $model_text] {
  if {[llength $row] == 5} { dict set block_slack "[lindex $row 1] [lindex $row 2]" [lrange $row 3 4] }
}
unset model_text
if {[llength $failures]} finish

# Top-level constraints
# The top's interface registers are clocked at the block's mean arrival, so
# each budget counts from that arrival (the models' clock pins are at 0).
# The models already hold the block's derates, so the top adds none.
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set interfaces {
  samples core_clk 376 {samples_valid samples_data[*]} {samples_ready}
  weights core_clk 470 {weights_valid weights_data[*]} {weights_ready}
  symbols core_clk 423 {symbols_ready} {symbols_valid symbols_last symbols_data[*]}
  apb apb_clk 4500 {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}
  scan core_clk 376 {scan_in[*]} {scan_out[*]}
}
foreach {name clock budget inputs outputs} $interfaces {
  set late [dict get $arrival $clock]
  set_input_delay -clock $clock -max [expr {$late + $budget}] [get_ports $inputs]
  set_input_delay -clock $clock -min $late [get_ports $inputs]
  set_output_delay -clock $clock -max [expr {$budget - $late}] [get_ports $outputs]
  set_output_delay -clock $clock -min [expr {-$late}] [get_ports $outputs]
}

# Slack by interface
# Every port must have a setup and a hold path, so a model that lost an arc
# fails here. The block's own slack is the one that its session read from the
# netlist and the parasitics, against the same budgets. A model has one
# clock-to-output arc, late at SS and early at FF, so output hold at SS and
# output setup at FF come out optimistic: those are judged by the block's own
# figure, and the model's need only lie on the optimistic side.
set tolerance 2.0
set unmodelled [expr {$corner eq "ss" ? "hold" : "setup"}]
proc worst_slack {side direction port} {
  set worst ""
  foreach path [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

puts "Slack at [string toupper $corner] (ps), top level against the block's own ('*': output $unmodelled, judged by the block's figure)"
puts [format "  %-9s %-3s %6s %9s %9s %9s %9s" interface dir budget setup hold "own setup" "own hold"]
foreach {name clock budget inputs outputs} $interfaces {
  foreach direction {in out} patterns [list $inputs $outputs] {
    set side [expr {$direction eq "in" ? "from" : "to"}]
    set setup ""
    set hold ""
    foreach port [get_ports $patterns] {
      foreach path_delay {max min} {
        set slack [worst_slack $path_delay $side $port]
        if {$slack eq ""} {
          fail "[get_full_name $port] has no [expr {$path_delay eq "max" ? "setup" : "hold"}] path in the model"
          continue
        }
        if {$path_delay eq "max" && ($setup eq "" || $slack < $setup)} { set setup $slack }
        if {$path_delay eq "min" && ($hold eq "" || $slack < $hold)} { set hold $slack }
      }
    }
    if {$setup eq "" || $hold eq ""} continue
    if {![dict exists $block_slack "$name $direction"]} {
      fail "no block slack for $name $direction in [file tail $model_file]"
      continue
    }
    lassign [dict get $block_slack "$name $direction"] block_setup block_hold
    set marks [dict create setup " " hold " "]
    foreach check {setup hold} top [list $setup $hold] block [list $block_setup $block_hold] {
      if {$direction eq "out" && $check eq $unmodelled} {
        dict set marks $check "*"
        if {$top < $block - $tolerance} {
          fail "$name out $check: the model gives [format %.1f $top] ps, less than the block's [format %.1f $block] ps"
        }
        set judged $block
      } else {
        if {abs($top - $block) > $tolerance} {
          fail "$name $direction $check: the model gives [format %.1f $top] ps, the block [format %.1f $block] ps"
        }
        set judged $top
      }
      if {$judged < 0} { fail "$name $direction misses $check by [format %.1f [expr {-$judged}]] ps" }
    }
    puts [format "  %-9s %-3s %6d %8.1f%s %8.1f%s %9.1f %9.1f" $name $direction $budget \
      $setup [dict get $marks setup] $hold [dict get $marks hold] $block_setup $block_hold]
  }
}

# Ports outside the budgets
# The resets are timed inside the block only (a bound of one core_clk
# cycle), and scan_en is held in func. Their arcs are looked for here.
foreach port {core_rst_n apb_rst_n} {
  if {![llength [get_timing_edges -to [get_pins u_block/$port]]]} {
    fail "$port has no arc in the model"
  }
}
finish
