# Liberty model of the final block in func, at the one corner that KIT_CORNERS names

# One corner a session
# With both corners loaded, write_timing_model gives the fast model the slow
# corner's clock-to-output, which would hide hold misses at the top level.
if {![info exists ::env(KIT_CORNERS)] || [llength $::env(KIT_CORNERS)] != 1} {
  error "views_liberty: name exactly one corner by KIT_CORNERS (ss or ff)"
}
source [file dirname [info script]]/kit.tcl
set corner $kit_corners
set views_dir [file normalize [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]]
file mkdir $views_dir

# Constraints with the budgets at the ideal clock edge
# The SDC is read as before the tree, so that at_mean_arrival gives no
# reference register, and the clocks are propagated here. The block's figures
# below then count from the mean arrival, as the top level sees them.
load_stage 6_final
read_spef -corner $corner $build_dir/6_final.spef
set ::SIGNOFF_MODE func
set ::clock_tree_built 0
read_sdc $project_root/constraints/views/ibdfe.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

set arrival [dict create]
foreach clock {core_clk apb_clk} {
  dict set arrival $clock [mean_clock_arrival $clock]
}

set interfaces {
  samples core_clk {samples_valid samples_data[*]} {samples_ready}
  weights core_clk {weights_valid weights_data[*]} {weights_ready}
  symbols core_clk {symbols_ready} {symbols_valid symbols_last symbols_data[*]}
  apb apb_clk {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}
  scan core_clk {scan_in[*]} {scan_out[*]}
}

# Figures of every interface port: slack and arrival, by edge, early and late
proc port_figures {} {
  set figures [dict create]
  foreach {name clock inputs outputs} $::interfaces {
    foreach port [get_ports [concat $inputs $outputs]] {
      set input [expr {[get_property $port direction] eq "input"}]
      foreach edge {rise fall} {
        foreach side {max min} {
          set option [expr {$input ? "-${edge}_from" : "-${edge}_to"}]
          set slack ""
          foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if {$slack eq "" || [get_property $path slack] < $slack} {
              set slack [get_property $path slack]
              set points [get_property $path points]
              set endpoint_arrival [get_property [lindex $points end] arrival]
            }
          }
          if {$slack eq ""} { error "views_liberty: no $side path at [get_full_name $port] ($edge)" }
          dict set figures [get_full_name $port] $edge $side [list $slack $endpoint_arrival]
        }
      }
    }
  }
  return $figures
}

# The block's own port slack
# Inputs launch and outputs are captured at the clock's mean arrival.
set derated [port_figures]
set slack_rows {}
foreach {name clock inputs outputs} $interfaces {
  set mean [dict get $arrival $clock]
  foreach direction {in out} patterns [list $inputs $outputs] {
    set worst [dict create max "" min ""]
    foreach port [get_ports $patterns] {
      foreach edge {rise fall} {
        foreach side {max min} {
          set slack [lindex [dict get $derated [get_full_name $port] $edge $side] 0]
          set slack [expr {($direction eq "in") == ($side eq "max") ? $slack - $mean : $slack + $mean}]
          if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} { dict set worst $side $slack }
        }
      }
    }
    lappend slack_rows [format "%-8s %-3s %8.1f %8.1f" $name $direction [dict get $worst max] [dict get $worst min]]
  }
}

# Ports whose paths reach an SRAM
set sram_instances [get_cells -filter "ref_name =~ fake*"]
if {[llength $sram_instances] != 7} { error "views_liberty: [llength $sram_instances] SRAMs, not 7" }
foreach {direction side} {from min to max} {
  if {![llength [find_timing_paths -$direction $sram_instances -path_delay $side]]} {
    error "views_liberty: no path $direction the SRAMs, so the search below would find none either"
  }
}
set sram_ports {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -to $sram_instances -path_delay min_max]
  } else {
    set paths [find_timing_paths -from $sram_instances -to $port -path_delay min_max]
  }
  if {[llength $paths]} { lappend sram_ports [get_full_name $port] }
}
puts "Ports whose paths reach an SRAM: [llength $sram_ports]"

# Figures without derates
# write_timing_model sets the SDC's derates aside, so its arcs are those of a
# block without on-chip variation. Each arc is moved below by the difference
# that the derates make to its port's figure.
unset_timing_derate
set plain [port_figures]

# Model
set model_file $views_dir/ibdfe_$corner.lib
write_timing_model -library_name ibdfe_$corner -cell_name ibdfe $model_file.raw
set stream [open $model_file.raw]
set model [read $stream]
close $stream
file delete $model_file.raw

# Derates into the arcs
# A check arc moves by the change in its port's slack. A single clock-to-output
# arc serves both checks at the top level, so the slow model carries the late
# arrival, for setup, and the fast model the early one, for hold.
set output_side [expr {$corner eq "ff" ? "min" : "max"}]
set moved 0
set unmoved 0
set lines {}
set pin ""
set shift ""
foreach line [split $model "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set kind ""
  } elseif {[regexp {timing_type : (setup_rising|hold_rising|rising_edge);} $line -> kind]} {
  } elseif {[regexp {^\s*timing_type : } $line]} {
    set kind ""
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
    set shift ""
    if {$kind ne "" && $pin in {core_rst_n apb_rst_n}} {
      incr unmoved
    } elseif {$kind ne ""} {
      if {![dict exists $derated $pin]} { error "views_liberty: model arc at $pin, which is no interface port" }
      set edge [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
      if {$kind eq "rising_edge"} {
        set shift [expr {[lindex [dict get $derated $pin $edge $output_side] 1] - [lindex [dict get $plain $pin $edge max] 1]}]
      } else {
        set side [expr {$kind eq "setup_rising" ? "max" : "min"}]
        set shift [expr {[lindex [dict get $plain $pin $edge $side] 0] - [lindex [dict get $derated $pin $edge $side] 0]}]
      }
      incr moved
    }
  } elseif {$shift ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
    set values [lmap value [split $numbers ","] { format "%.5f" [expr {[string trim $value] + $shift}] }]
    set line "$head[join $values ","]$tail"
    set shift ""
  }
  lappend lines $line
}
set model [join $lines "\n"]
puts "Moved $moved tables by the derates, left $unmoved of the resets"

# Area is the die's, as the top level places it. The writer gives the sum
# of the cells' areas, and without its semicolon.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $units / $units}]
if {![regsub -line {^(\s*)area : [0-9.]+\s*$} $model [format "\\1area : %.4f ;" $die_area] model]} {
  error "views_liberty: no area in the model"
}

# Supply pins as pg_pin
# The writer gives VDD and VSS as signal inputs.
regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $model -> volts
set pg_pins "    pg_pin(\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }\n"
append pg_pins "    pg_pin(\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }\n"
if {![regsub {    pin\("VSS"\) \{\n[^\}]*\}\n    pin\("VDD"\) \{\n[^\}]*\}\n} $model $pg_pins model]} {
  error "views_liberty: no VDD and VSS pins in the model"
}
regsub -line {^(\s*)nom_voltage(.*)$} $model "&\n\\1voltage_map (VDD, $volts);\n\\1voltage_map (VSS, 0);" model

# Estimates
set note "ibdfe func at [string toupper $corner], written by flow/views_liberty.tcl.\
  Arcs of pins marked 'estimate' reach an SRAM, whose typical-only view is derated by 10%."
regsub -line {^(\s*comment\s*:\s*)"";} $model "\\1\"$note\";" model
foreach port $sram_ports {
  set opening "    pin(\"$port\") \{\n"
  if {[string first $opening $model] < 0} { error "views_liberty: no pin $port in the model" }
  set model [string map [list $opening "$opening      /* estimate: reaches an SRAM */\n"] $model]
}

set header "/*\n"
append header " * ibdfe, mode func, corner [string toupper $corner]\n"
append header " * Written by flow/views_liberty.tcl from the final database (6_final.odb)\n"
append header " * and its extracted parasitics (6_final.spef), with only this corner loaded\n"
append header " * and the constraints of constraints/views/ibdfe.sdc.\n"
append header " *\n"
append header " * The setup, hold and clock-to-output arcs include the block's derates\n"
append header " * (cells and wires 5%, SRAMs 10%), so the top level derates them no further.\n"
append header " * The clock-to-output arcs hold the [expr {$output_side eq "max" ? "late arrival, for setup" : "early arrival, for hold"}].\n"
append header " * The resets' arcs and the clock tree paths are without derates.\n"
append header " *\n"
append header " * The SRAMs have typical-only views, so every arc that reaches one is an\n"
append header " * estimate. Such pins are marked 'estimate' ([llength $sram_ports] of them).\n"
append header " * Area is the die outline.\n"
append header " *\n"
append header " * Mean clock arrival at the block's registers:\n"
foreach clock {core_clk apb_clk} {
  append header [format " *   %-9s %6.1f ps\n" $clock [dict get $arrival $clock]]
}
append header " *\n"
append header " * Block port slack against its budgets, which count from the mean arrival,\n"
append header " * setup and hold (ps):\n"
foreach line $slack_rows {
  append header " *   $line\n"
}
append header " */\n"

set stream [open $model_file w]
puts -nonewline $stream $header$model
close $stream
puts "Wrote $model_file"
