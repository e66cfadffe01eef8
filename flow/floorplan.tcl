# Floorplan
source [file dirname [info script]]/kit.tcl

read_verilog $build_dir/synth.v
link_design ibdfe
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline from the netlist's area
# Standard cells and SRAMs together fill 54% of a 3:2 core. The height is a
# multiple of 2.16 um (eight rows, 45 M4 tracks), so an SRAM that is flush
# with the top edge has its M4 pins on track. Of the two nearest heights we
# take the one that lands nearer 54%.
set utilization 0.54
set aspect 1.5
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $sram_area) / $utilization}]
set row_step 2.16
set column_step 0.432
set best_error 1.0
foreach rounding {floor ceil} {
  set height [expr {$row_step * [tcl::mathfunc::$rounding [expr {sqrt($core_target / $aspect) / $row_step}]]}]
  set width [expr {$column_step * round($aspect * $height / $column_step)}]
  set error [expr {abs(($cell_area + $sram_area) / ($width * $height) - $utilization)}]
  if {$error < $best_error} {
    set best_error $error
    set core_height $height
    set core_width $width
  }
}
# Die: 3:2 like the core, which the top level receives with the abstract.
# Rows keep 2.16 um (one row pair) above and below the core, and the sides
# take what the 3:2 die leaves, rounded to the 0.054 um placement site.
set margin 2.16
set die_height [expr {$core_height + 2 * $margin}]
set side_margin [expr {0.054 * round(($aspect * $die_height - $core_width) / 2 / 0.054)}]
set die_width [expr {$core_width + 2 * $side_margin}]
puts [format "Cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um (%.2f%%), die %.3f x %.3f um" \
  $cell_area $sram_area $core_width $core_height \
  [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $margin [expr {$side_margin + $core_width}] [expr {$margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

# SRAMs by master
proc srams_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set weights_ram [lindex [srams_of fakeram_256x128] 0]
set spectrum_ram [lindex [srams_of fakeram_256x64] 0]
set workspace_rams [srams_of fakeram7_128x64]
set error_ram [lindex [srams_of fakeregfile_128x64] 0]
if {[llength $workspace_rams] != 4 || $weights_ram eq "" || $spectrum_ram eq "" || $error_ram eq ""} {
  error "floorplan: expected four workspace SRAMs and one each of the others"
}

proc um {value} { expr {double($value) / $::dbu} }
proc width_of {inst} { um [[$inst getMaster] getWidth] }
proc height_of {inst} { um [[$inst getMaster] getHeight] }
proc put_sram {inst x y orientation} {
  set site 0.054
  set x [expr {$::core_left + $site * floor(($x - $::core_left) / $site + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set core_left $side_margin
set core_right [expr {$side_margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Weights in the north-west corner, pins east, and the spectrum across the
# channel, pins west. The channel takes the weighting's memory interface and
# the hold buffers on the SRAM inputs.
set weight_channel 10.8
put_sram $weights_ram $core_left [expr {$core_top - [height_of $weights_ram]}] MY
put_sram $spectrum_ram [expr {$core_left + [width_of $weights_ram] + $weight_channel}] \
  [expr {$core_top - [height_of $spectrum_ram]}] R0

# Workspace 2 x 2 in the middle of the north edge, around a channel for the
# bank muxes and read capture. Set A (ws0, ws1) is the west column, mirrored
# so that every pin faces the channel.
set bank_channel 15.12
# The lower SRAM of each pair has read-data pins on its top edge. Abutted,
# they broke M4 spacing to the upper SRAM's obstruction (route-2), so the
# pairs stand one 2.16 um step apart, which keeps the pins on track.
set stack_gap 2.16
set ws_width [width_of [lindex $workspace_rams 0]]
set ws_height [height_of [lindex $workspace_rams 0]]
set cluster_left [expr {$column_step * round(($core_left + $core_width / 2 - $ws_width - $bank_channel / 2) / $column_step)}]
set cluster_east [expr {$cluster_left + $ws_width + $bank_channel}]
foreach inst $workspace_rams x [list $cluster_left $cluster_left $cluster_east $cluster_east] \
    row {1 2 1 2} orientation {MY MY R0 R0} {
  put_sram $inst $x [expr {$core_top - $row * $ws_height - ($row - 1) * $stack_gap}] $orientation
}

# Error store at the north-east corner, pins west towards the slicer
put_sram $error_ram [expr {$core_right - [width_of $error_ram]}] \
  [expr {$core_top - [height_of $error_ram]}] R0

# Halos
# Rows stop 2 um short of every SRAM, and the halo is kept on the instance too.
set halo 2.0
foreach inst [concat $weights_ram $spectrum_ram $workspace_rams $error_ram] {
  set h [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $h $h $h $h
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins, placed again once the logic is placed
set pin_options {}
source [file dirname [info script]]/pins.tcl

report_design_area
write_stage floorplan
