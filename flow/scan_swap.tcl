# Scan swap: every DFFHQNx* becomes the SDFHx* of its drive and Vt, SE on scan_en
source [file dirname [info script]]/kit.tcl

load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer flops keep their plain masters, so that no chain ends on or
# passes through a first synchronizer stage.
set synchronizers {}
set list_file [open $build_dir/synchronizers.txt]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] ne ""} { lappend synchronizers "[string trim $line]." }
}
close $list_file

proc in_synchronizer {name} {
  foreach prefix $::synchronizers {
    if {[string equal -length [string length $prefix] $prefix $name]} { return 1 }
  }
  return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_swap: scan_en drives nothing" }

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  if {[in_synchronizer $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "Scan swap: $swapped flops swapped, $kept synchronizer flops kept, $left plain flops left"
if {$swapped == 0} { error "scan_swap: no flop was swapped" }

write_stage scan_swap
