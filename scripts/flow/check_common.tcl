# Shared by the flow checks: views, the database under test and the verdict

source [file dirname [info script]]/../../flow/kit.tcl

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
set check_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$project_root/constraints/ibdfe.sdc"}]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc open_database {path} {
  if {![file exists $path]} { error "$::check_name: no database at $path" }
  read_db $path
  return [ord::get_db_block]
}

proc finish {summary} {
  if {[llength $::failures]} {
    foreach message [lrange $::failures 0 49] { puts "FAIL $::check_name: $message" }
    if {[llength $::failures] > 50} { puts "FAIL $::check_name: [expr {[llength $::failures] - 50}] more" }
    puts "$::check_name: FAILED ([llength $::failures])"
    exit 1
  }
  puts "$::check_name: passed, $summary"
  exit 0
}
