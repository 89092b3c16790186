# Pin placement with one pin moved along its edge, one on another edge, one on another layer, one left out and one added
#Edge: BOTTOM
place_pin -pin_name core_clk -layer M5 -location {103.308 0.042} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location {103.5 0.042} -force_to_die_boundary
#Edge: RIGHT
place_pin -pin_name grad_tvalid -layer M4 -location {237.342 74.028} -force_to_die_boundary
#Edge: TOP
place_pin -pin_name ring_clk -layer M5 -location {96.972 183.558} -force_to_die_boundary
place_pin -pin_name fill_tvalid -layer M5 -location {111.564 183.558} -force_to_die_boundary
#Edge: LEFT
place_pin -pin_name rb_tlast -layer M5 -location {0.042 101.196} -force_to_die_boundary
