# Sample, weight and symbol ports on core_clk

if {$ibdfe_mode eq "shift"} {
  set samples_budget 4000
  set weights_budget 4000
  set symbols_budget 4000
} else {
  set samples_budget 376
  set weights_budget 470
  set symbols_budget 423
}
set core_outside [at_mean_arrival core_clk]

# Samples
set samples_inputs [get_ports {samples_valid samples_data[*]}]
set_input_delay {*}$core_outside -min 0 $samples_inputs
set_input_delay {*}$core_outside -max $samples_budget $samples_inputs
set_output_delay {*}$core_outside -min 0 [get_ports samples_ready]
set_output_delay {*}$core_outside -max $samples_budget [get_ports samples_ready]

# Weights
set weights_inputs [get_ports {weights_valid weights_data[*]}]
set_input_delay {*}$core_outside -min 0 $weights_inputs
set_input_delay {*}$core_outside -max $weights_budget $weights_inputs
set_output_delay {*}$core_outside -min 0 [get_ports weights_ready]
set_output_delay {*}$core_outside -max $weights_budget [get_ports weights_ready]

# Symbols
set symbols_outputs [get_ports {symbols_valid symbols_last symbols_data[*]}]
set_output_delay {*}$core_outside -min 0 $symbols_outputs
set_output_delay {*}$core_outside -max $symbols_budget $symbols_outputs
set_input_delay {*}$core_outside -min 0 [get_ports symbols_ready]
set_input_delay {*}$core_outside -max $symbols_budget [get_ports symbols_ready]
