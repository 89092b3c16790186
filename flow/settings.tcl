# Layout settings by stage

# Outline
set utilization_target 0.46
set strip_utilization_target 0.46
set aspect_ratio 1.3
set core_margin 2.16

# Placement grid for macros: the site in x; rows (0.27) against the M4 tracks of the pins (0.048) in y
set macro_grid_x 0.054
set macro_grid_y 2.16

# Macros and channels
set macro_halo_x 1.08
set macro_halo_y 1.08
set hold_buffer_master BUFx2_ASAP7_75t_L
set hold_buffers_per_input 5

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins, on the kit's pin layers
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set bump_pitch 50.0
set bump_pad 16.0

# Global placement
set placement_density 0.50

# Scan
set scan_enable_port scan_en

# Global routing estimate
set routing_adjustment 0.25
