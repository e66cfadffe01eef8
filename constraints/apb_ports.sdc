# APB ports on apb_clk

if {$ibdfe_mode eq "shift"} {
  set apb_budget 4000
} else {
  set apb_budget 4500
}
set apb_outside [at_mean_arrival apb_clk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
