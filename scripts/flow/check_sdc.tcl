# Every SDC command matches something: STA warnings while reading are errors
# Seen failing on a copy of the SDC that names a port 'samples_strobe'.
set check_name check_sdc
source [file dirname [info script]]/check_common.tcl

set block [open_database $check_db]
utl::teeStringBegin
if {[catch {read_sdc $check_sdc} message]} { fail "read_sdc stopped: $message" }
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  if {[regexp {WARNING STA|ERROR STA|not found|matches nothing|no .* matched} $line]} { fail [string trim $line] }
}

set clocks [llength [all_clocks]]
if {$clocks != 2} { fail "expected core_clk and apb_clk, found $clocks clocks" }
finish "SDC read clean in mode $ibdfe_mode"
