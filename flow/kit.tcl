# Views, corners and session settings shared by every stage

set project_root [file normalize [file dirname [info script]]/..]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_root/build/flow"}]]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $thread_count

set kit $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R SL}
set sram_masters {fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

proc kit_libraries {corner} {
  set files {}
  foreach vt $::vt_tags {
    foreach group {AO OA SIMPLE} {
      lappend files $::kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    lappend files $::kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $::kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# Physical views
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
  read_lef $kit/lef/$macro.lef
}

# Timing views at SS and FF
# The SRAMs have one typical view, which serves every corner (derated in the SDC).
# The flow's stages load SS and FF. A check may ask for others, such as TT,
# by KIT_CORNERS (a list of ss, tt and ff).
set kit_corners [expr {[info exists ::env(KIT_CORNERS)] ? $::env(KIT_CORNERS) : "ss ff"}]
foreach corner $kit_corners {
  if {$corner ni {ss tt ff}} { error "kit: unknown corner $corner in KIT_CORNERS" }
}
define_corners {*}$kit_corners
foreach corner $kit_corners {
  set kit_corner [string toupper $corner]
  foreach lib [kit_libraries $kit_corner] {
    read_liberty -corner $corner $lib
  }
  foreach macro $sram_masters {
    read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
  }
}

proc load_stage {name} {
  read_db $::build_dir/$name.odb
}

proc read_constraints {} {
  read_sdc $::project_root/constraints/ibdfe.sdc
}

# Fanout
# Routed, a BUFx24 that the placement repair had put on the symbol FIFO's
# read select reached its 110 loads over a chain of M2 and M3 wire and gave
# 347.7 ps of slew at the far ones at FF, against the kit's 320 ps
# (signoff-11). The placement estimate averages the layers and saw no miss,
# and the ECO stage's repair could not split the net. Among nets of 64 loads
# or fewer, the worst routed slew of that build was 240.6 ps. The stages'
# design repair therefore holds every data net to 64 loads. The limit is the
# flow's own: the constraints carry none, and sign-off checks no fanout.
set flow_max_fanout 64
proc apply_fanout_limit {} {
  set_max_fanout $::flow_max_fanout [current_design]
}

# Data nets over the limit; a net with a register clock pin is a clock net
proc report_fanout_limit {label} {
  set over 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads <= $::flow_max_fanout} continue
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1; break }
    }
    if {!$clock} { incr over }
  }
  puts "$label data nets over $::flow_max_fanout loads: $over"
}

proc wire_parasitics {} {
  source $::kit/setRC.tcl
}

# Cells the optimizer must not pick
# Scan flops and clock gates are placed by our own scripts, and DFFHQx4 has no scan twin.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
proc apply_dont_use {} {
  foreach pattern $::dont_use_patterns {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  puts "Wrote $::build_dir/$name.odb"
}
