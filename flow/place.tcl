# Placement and scan stitching
source [file dirname [info script]]/kit.tcl

load_stage pdn
read_constraints
wire_parasitics
apply_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
# Synthesis buffers go first, the resizer places its own. A first pass without
# the pins places the logic, the pins then follow the logic along their edges,
# and a timing-driven pass places everything again.
remove_buffers
set placement_density 0.60
global_placement -skip_io -density $placement_density
set pin_options {}
source [file dirname [info script]]/pins.tcl
global_placement -timing_driven -density $placement_density
write_stage global_place

# Scan chains
source [file dirname [info script]]/scan_stitch.tcl
write_stage stitched

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole design. Routed, the
# tie-high net reached the reset synchronizers with 825 ps of slew (route-4),
# and the repair after routing then cost a second detailed route. Each tie
# load now gets a tie cell of its own beside it.
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]

# Spare cells
# Fixed on the grid before legalization, which moves the logic around them.
source [file dirname [info script]]/spares.tcl

# Electrical repair and legalization
# Port buffers come after stitching, which connects the scan ports.
apply_fanout_limit
buffer_ports
estimate_parasitics -placement
repair_design

# Setup repair
# repair_design fixes only slew and load. The wide selects of the butterfly
# and the long sums still need sizing and rebuffering before the tree.
repair_timing -setup -setup_margin 10 -max_passes 5
# No optimize_mirroring, which does not repeat (see the tree stage)
detailed_placement
check_placement -verbose
global_connect

# Placed timing with placement parasitics
estimate_parasitics -placement
set report_file $build_dir/place_timing.rpt
foreach corner {ss ff} {
  puts [format "Placed timing at %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $report_file
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -corner ff -digits 1 >> $report_file
report_design_area
puts "Timing paths in $report_file"
report_fanout_limit Placed

write_stage place
