# core_rst_n and apb_rst_n

# Each reset is asynchronous and enters through its own reset_sync. Its release
# is bounded to one core_clk cycle at 941 ps so that it reaches both stages of
# the synchronizer within a cycle of either clock.
set reset_bound 941
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {core_rst_n apb_rst_n}]
# Hold on the resets is cut because the synchronizers absorb the release
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
