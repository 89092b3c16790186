# Layout settings of revision D, read over settings.tcl

# Core and channels of revision D's delivered floorplan
set fixed_core_size {230.256 177.120}
set fixed_channels {10.496 40.460}

# Slew limit for the routed repair, in ps: sign-off's 320 less a margin for the difference between the two
# extractions
set routed_max_slew 290
