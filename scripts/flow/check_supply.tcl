# Every supply pin is connected, and each supply net forms one grid with block pins
# Seen failing on a scratch copy of the database with one flop's VDD pin disconnected.
set check_name check_supply
source [file dirname [info script]]/check_common.tcl

set block [open_database $check_db]

set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a special $type net"
    }
  }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
    continue
  }
  if {![llength [$net getBTerms]]} { fail "$name has no block pin" }
  if {[catch {check_power_grid -net $name} message]} { fail "check_power_grid $name: $message" }
}

finish "$pins supply pins connected"
