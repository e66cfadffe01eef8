# Hand-off views of the final block: LEF abstract, netlist, parasitics and GDS
source [file dirname [info script]]/kit.tcl

set views_dir [file normalize [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]]
file mkdir $views_dir

# Scan chain list as the stitch wrote it
set chains_file $build_dir/scan_chains.txt
if {![file exists $chains_file]} { error "views: no scan chain list $chains_file" }
exec cp --dereference $chains_file $views_dir/ibdfe_scan_chains.txt
puts "Wrote $views_dir/ibdfe_scan_chains.txt"

load_stage 6_final
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

proc microns {value} {
  set text [format "%.4f" [expr {double($value) / $::units}]]
  return [regsub {\.?0+$} $text ""]
}

proc rect_line {indent box} {
  return "$indent RECT [microns [lindex $box 0]] [microns [lindex $box 1]] [microns [lindex $box 2]] [microns [lindex $box 3]] ;\n"
}

# Obstruction of a layer: the die less the cut-outs, as rectangles
# Each band between two cut-out edges gets the die's width less the cut-outs
# crossing it, and equal pieces of neighbouring bands are joined.
proc obstruction_boxes {die cutouts} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set edges [list $die_y0 $die_y1]
  foreach cutout $cutouts {
    lappend edges [lindex $cutout 1] [lindex $cutout 3]
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  set open {}
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set spans {}
    foreach cutout $cutouts {
      lassign $cutout x0 cy0 x1 cy1
      if {$cy0 < $y1 && $cy1 > $y0} { lappend spans [list $x0 $x1] }
    }
    set pieces {}
    set x $die_x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} { lappend pieces [list $x $x0] }
      if {$x1 > $x} { set x $x1 }
    }
    if {$x < $die_x1} { lappend pieces [list $x $die_x1] }
    set still_open {}
    foreach piece $pieces {
      if {[dict exists $open $piece]} {
        dict set still_open $piece [dict get $open $piece]
      } else {
        dict set still_open $piece $y0
      }
    }
    dict for {piece start} $open {
      if {![dict exists $still_open $piece]} {
        lappend boxes [list [lindex $piece 0] $start [lindex $piece 1] $y0]
      }
    }
    set open $still_open
  }
  dict for {piece start} $open {
    lappend boxes [list [lindex $piece 0] $start [lindex $piece 1] $die_y1]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $boxes]]
}

# Pins
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pins ""
set cutouts [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [$bterm getSigType]
  append pins "  PIN $name\n"
  append pins "    DIRECTION [$bterm getIoType] ;\n"
  append pins "    USE $use ;\n"
  foreach bpin [$bterm getBPins] {
    append pins "    PORT\n"
    set previous ""
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getName] ne $previous} {
        append pins "      LAYER [$layer getName] ;\n"
        set previous [$layer getName]
      }
      append pins [rect_line "       " $shape]

      # Signal pins are cleared by a pitch, so that the top level's router
      # can reach them (write_abstract_lef -bloat_occupied_layers covers them,
      # DRT-0073). Supply straps are cleared by a spacing.
      if {$use in {POWER GROUND}} {
        set clearance [$layer getSpacing]
      } else {
        set clearance [$layer getPitch]
      }
      lassign $shape x0 y0 x1 y1
      dict lappend cutouts [$layer getName] [list \
        [expr {max($x0 - $clearance, [lindex $die_box 0])}] [expr {max($y0 - $clearance, [lindex $die_box 1])}] \
        [expr {min($x1 + $clearance, [lindex $die_box 2])}] [expr {min($y1 + $clearance, [lindex $die_box 3])}]]
    }
    append pins "    END\n"
  }
  append pins "  END $name\n"
}

# Obstructions on every routing and cut layer from M1 to M7
# The whole die is covered, less the pins' cut-outs. M8, M9 and the V7 cuts
# onto the supply straps belong to the top level.
set obstruction_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
set obstructions "  OBS\n"
foreach layer_name $obstruction_layers {
  set layer_cutouts [expr {[dict exists $cutouts $layer_name] ? [dict get $cutouts $layer_name] : {}}]
  append obstructions "    LAYER $layer_name ;\n"
  foreach box [obstruction_boxes $die_box $layer_cutouts] {
    append obstructions [rect_line "     " $box]
  }
}
append obstructions "  END\n"

# Abstract
set lef_file $views_dir/ibdfe.lef
set stream [open $lef_file w]
puts $stream "# ibdfe abstract, written by flow/views.tcl from the final database"
puts $stream "VERSION 5.8 ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream ""
puts $stream "MACRO ibdfe"
puts $stream "  CLASS BLOCK ;"
puts $stream "  FOREIGN ibdfe 0 0 ;"
puts $stream "  ORIGIN 0 0 ;"
puts $stream "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts -nonewline $stream $pins
puts -nonewline $stream $obstructions
puts $stream "END ibdfe"
puts $stream ""
puts $stream "END LIBRARY"
close $stream
puts "Wrote $lef_file"

# Netlist and GDS as the finish stage wrote them
exec cp --dereference $build_dir/6_final.v $views_dir/ibdfe.v
exec cp --dereference $build_dir/6_final.gds $views_dir/ibdfe.gds
puts "Wrote $views_dir/ibdfe.v and ibdfe.gds"

# Parasitics at SS and FF
# Both come from the kit's one extraction rules file, so the two files differ
# only in their name. The date line is blanked, so that a rebuild is equal.
set source_stream [open $build_dir/6_final.spef]
set header ""
while {[gets $source_stream line] >= 0} {
  if {[string match "\*DATE *" $line]} {
    set line "*DATE \"\""
  }
  append header "$line\n"
  if {[string match "\*L_UNIT *" $line]} break
}
if {![string match "*\*L_UNIT *" $header]} { error "views: no SPEF header in $build_dir/6_final.spef" }
set body [read $source_stream]
close $source_stream
foreach corner {ss ff} {
  set stream [open $views_dir/ibdfe_$corner.spef w]
  puts -nonewline $stream $header
  puts $stream "// [string toupper $corner] corner, from the one extraction rules file of the kit (rcx_patterns.rules)"
  puts -nonewline $stream $body
  close $stream
}
puts "Wrote $views_dir/ibdfe_ss.spef and ibdfe_ff.spef"
