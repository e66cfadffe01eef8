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
