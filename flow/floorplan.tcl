# Floorplan stage

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set_dont_use $::env(LAYOUT_DONT_USE)

source $flow_dir/outline.tcl

# Die, core and rows
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source $flow_dir/scan.tcl

# Constraints once the flops are final
read_sdc $::env(SDC_FILE)

source $flow_dir/macros.tcl
source $flow_dir/regions.tcl

# Taps: also as end caps, so that every row piece beside a macro gets one
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Measure the taps and the start utilization
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} { incr tap_count }
}
set tap_area [expr {$tap_count * $tap_area_each}]
set utilization_measured [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
set report [open $::env(OUT_DIR)/outline.rpt a]
foreach {label value} [list \
    "taps placed" $tap_count \
    "tap area, placed (um2)" [format %.1f $tap_area] \
    "core utilization at start, measured" [format %.3f $utilization_measured]] {
    puts "outline: $label: $value"
    puts $report "$label\t$value"
}
close $report

set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/pins.tcl
source $flow_dir/grid.tcl

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
write_verilog $::env(OUT_DIR)/floorplan.v

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(OUT_DIR)/grid_$net.rpt
}
puts "floorplan: done"
