# Layout settings of revision D, read over settings.tcl

# Core and channels of revision D's delivered floorplan
set fixed_core_size {230.256 177.120}
set fixed_channels {10.496 40.460}
