# Scan ports on core_clk

# In shift the scan ports have 4000 ps of the 10000 ps cycle outside. In func
# and in the flow they are timed on the core clock and keep the same 40% share
# of its period (376 ps).
if {$ibdfe_mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget [expr {0.4 * $core_period}]
}
set scan_outside [at_mean_arrival core_clk]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_input_delay {*}$scan_outside -max $scan_budget $scan_inputs
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports {scan_out[*]}]

# Scan enable in the flow
# scan_en switches only between shift and capture, and then has a whole 10 ns
# shift cycle to settle. The flow, where it is free, gives its fan-out ten
# core_clk cycles into either clock domain. Both sign-off modes hold it constant.
if {$ibdfe_mode eq "flow"} {
  set_max_delay [expr {10 * $core_period}] -from [get_ports scan_en]
}
