# No unconstrained endpoint and no unclocked register in the mode of SIGNOFF_MODE
# Seen failing on a copy of the SDC without the symbol port delays (in a scratch
# build folder): 66 unconstrained endpoints.
set check_name check_constrained
source [file dirname [info script]]/check_common.tcl

set block [open_database $check_db]
read_sdc $check_sdc
source $kit/setRC.tcl
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set found [string trim [utl::teeStringEnd]]
foreach line [split $found \n] {
  if {[string trim $line] ne ""} { fail $line }
}

set endpoints [llength [sta::endpoints]]
if {$endpoints == 0} { fail "no timing endpoint at all" }
finish "$endpoints endpoints constrained in mode $ibdfe_mode"
