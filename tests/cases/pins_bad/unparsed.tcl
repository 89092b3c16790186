# Pin placement cut short in its second line
#Edge: BOTTOM
place_pin -pin_name core_clk -layer M5 -location {103.308 0.042} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location {103.404
