# Logic netlist of a database for the scan shift simulation
# Usage: ODB=build/flow/place.odb NETLIST=build/scansim/ibdfe_scan.v openroad -no_init -exit scripts/checks/scan_netlist.tcl

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL scan_netlist: no database (set ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Cells without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}

# A net that carries a port's name but is not on that port is written as the
# port bit itself, which shorts it to the port's own driver in simulation.
# Rename such nets in memory only (the tie net left behind when scan_stitch
# frees scan_out[0] is one).
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$bterm getNet] eq $net} continue
  set new_name "${name}_internal"
  $net rename $new_name
  puts "scan_netlist: net $name is not on port $name, written as $new_name"
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "scan_netlist: wrote $::env(NETLIST)"
