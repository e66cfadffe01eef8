# Pin edges, following the data flow from west to east

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

set west_pins [port_names {samples_* weights_*}]
set east_pins [port_names {symbols_*}]
set south_pins [port_names {apb_* scan_* core_clk apb_clk core_rst_n apb_rst_n}]

set_io_pin_constraint -region left:* -pin_names $west_pins
set_io_pin_constraint -region right:* -pin_names $east_pins
set_io_pin_constraint -region bottom:* -pin_names $south_pins

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks {*}$pin_options
