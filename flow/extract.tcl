# Extraction of a routed database
# The technology LEF gives the cuts no resistance, so extract_parasitics would
# take every via as a short. The cuts get the kit's figures from setRC.tcl
# (kohm there, ohm on the layer) before extraction. The timer reads the result
# back from a SPEF for each corner, because the parasitics that extraction
# annotates in the session left setup 108 ps too good on the first routed run.
proc extract_routed {spef} {
  set stream [open $::kit/setRC.tcl]
  set rules [read $stream]
  close $stream
  set tech [ord::get_db_tech]
  foreach {line layer kohm} [regexp -all -inline -line {^set_layer_rc -via (V[0-9]+) -resistance ([0-9.eE+-]+)} $rules] {
    [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc report_corners {label} {
  foreach corner {ss ff} {
    puts [format "%s at %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
