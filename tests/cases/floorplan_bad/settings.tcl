# Layout settings with a routing layer above the top signal layer
set utilization_target 0.46
set strip_utilization_target 0.46
set aspect_ratio 1.3
set core_margin 2.16
set strip_units {u_array}
set macro_grid_x 0.054
set macro_grid_y 2.16
set macro_halo_x 1.08
set macro_halo_y 1.08
set signal_layers M2-M8
set clock_layers M4-M7
set scan_enable_port scan_en
