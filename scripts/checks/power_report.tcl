# Power of one gate-level run at one corner, from the run's VCD and the extracted parasitics
# Usage: NETLIST=6_final.v SPEF=6_final.spef VCD=run.vcd [CORNER=TT|SS|FF] openroad -no_init -exit scripts/checks/power_report.tcl

proc fail {message} {
  puts "FAIL power_report: $message"
  exit 1
}

proc report_text {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

foreach name {NETLIST SPEF VCD} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name not given or not found"
  }
}
set project_root [file normalize [file dirname [info script]]/../..]
set kit $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R SL}
set sram_masters {fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set_thread_count 1

set corner TT
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner $::env(CORNER)
}
if {$corner ni {TT SS FF}} {
  fail "corner $corner is not TT, SS or FF"
}
puts "power_report: corner $corner"

# Views at the corner
# The cells' Liberty files are read first, because the first file read sets
# the units of the constraints (ps and fF here, ns and pF in the SRAMs' files).
# The SRAMs have a typical view only, which is read at every corner.
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  set libraries {}
  foreach group {AO OA SIMPLE} {
    lappend libraries $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  lappend libraries $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  lappend libraries $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  foreach library $libraries {
    if {![file exists $library]} {
      fail "$library not found"
    }
    read_liberty $library
  }
}
foreach macro $sram_masters {
  read_lef $kit/lef/$macro.lef
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_verilog $::env(NETLIST)
link_design ibdfe
read_spef $::env(SPEF)

# Clocks and drivers of func mode
set ibdfe_mode func
set ibdfe_tree_built 1
source $project_root/constraints/clocks.sdc
source $project_root/constraints/environment.sdc

# Activity
# A pin without activity would take it from its cell's function and still
# give a figure, so every pin must be annotated from the VCD.
read_vcd -scope power_trace/bench/dut $::env(VCD)
set annotation [report_text report_activity_annotation]
puts $annotation
if {![regexp -line {^vcd\s+(\d+)$} $annotation -> annotated]
    || ![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
  fail "annotation summary not understood"
}
if {$annotated == 0 || $unannotated > 0} {
  fail "$annotated pins annotated from $::env(VCD), $unannotated not"
}

# Power of the design and of the SRAMs
set number {[0-9.]+e[-+][0-9]+}
set report [report_text {report_power -digits 4}]
puts $report
if {![regexp -line "^Total\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s" $report \
        -> internal switching leakage total]} {
  fail "no Total line in report_power"
}

set srams [get_cells -filter "ref_name =~ fake*"]
if {[llength $srams] != 7} {
  fail "[llength $srams] SRAM instances, 7 expected"
}
set report [report_text {report_power -instances $srams -digits 4}]
puts $report
set sram_internal 0.0
set sram_switching 0.0
set sram_leakage 0.0
set sram_total 0.0
set sram_count 0
foreach line [split $report "\n"] {
  if {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+\\S+$" $line \
          -> part_internal part_switching part_leakage power]} {
    set sram_internal [expr {$sram_internal + $part_internal}]
    set sram_switching [expr {$sram_switching + $part_switching}]
    set sram_leakage [expr {$sram_leakage + $part_leakage}]
    set sram_total [expr {$sram_total + $power}]
    incr sram_count
  }
}
if {$sram_count != 7} {
  fail "$sram_count SRAM lines in report_power -instances, 7 expected"
}

puts [format "power_report: total %.4f mW, SRAMs %.4f mW, standard cells %.4f mW" \
  [expr {$total * 1e3}] [expr {$sram_total * 1e3}] [expr {($total - $sram_total) * 1e3}]]
puts [format "power_report: standard cells internal %.4f mW, switching %.4f mW, leakage %.4f mW" \
  [expr {($internal - $sram_internal) * 1e3}] [expr {($switching - $sram_switching) * 1e3}] \
  [expr {($leakage - $sram_leakage) * 1e3}]]
puts [format "power_report: SRAMs internal %.4f mW, switching %.4f mW, leakage %.4f mW" \
  [expr {$sram_internal * 1e3}] [expr {$sram_switching * 1e3}] [expr {$sram_leakage * 1e3}]]
