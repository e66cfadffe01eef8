# ibdfe constraints for the hand-off views, in ps and fF. SIGNOFF_MODE picks func or shift.

if {[info exists ::SIGNOFF_MODE]} {
  set ibdfe_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set ibdfe_mode $::env(SIGNOFF_MODE)
} else {
  set ibdfe_mode func
}
if {$ibdfe_mode ni {func shift}} {
  error "views/ibdfe.sdc: unknown mode '$ibdfe_mode' (func or shift)"
}
set ibdfe_views [file dirname [file normalize [info script]]]
set ibdfe_constraints [file dirname $ibdfe_views]
set ibdfe_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

source $ibdfe_constraints/clocks.sdc
source $ibdfe_views/environment.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
source $ibdfe_constraints/stream_ports.sdc
source $ibdfe_constraints/apb_ports.sdc
source $ibdfe_constraints/scan_ports.sdc
source $ibdfe_constraints/resets.sdc
