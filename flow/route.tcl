# Routing stage

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
read_db $::env(CTS_ODB)
source $flow_dir/modes.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set out $::env(OUT_DIR)

# Free sites beside the ECO spares in this stage's legalizations
source $flow_dir/spares_keep.tcl
pad_spares $spare_padding_sites

# Global route; an overflow stops the stage here, with the congestion report
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $out/congestion.rpt

# Repair again on the global routes, then route the moved cells again
estimate_parasitics -global_routing

# Buffer the ports that the settings name, so that each drives one buffer and no other load
if {[info exists buffered_case_ports]} {
    foreach port $buffered_case_ports {
        insert_buffer -buffer_cell $port_buffer_master -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    }
}

# Buffer for the settings' slew limit where they give one. The scan_en and scan_mode nets are constant in
# both modes, so repair passes them by, but sign-off limits their slew too: their case values are lifted for
# this repair alone.
if {[info exists routed_max_slew]} {
    foreach mode {shift func} {
        set_mode $mode
        set_max_transition $routed_max_slew [current_design]
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    repair_design
    foreach {mode value} {shift 1 func 0} {
        set_mode $mode
        set_case_analysis $value [get_ports {scan_en scan_mode}]
    }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $out/congestion.rpt
write_db $out/global_route.odb

# Setup after global routing, to judge whether detailed routing is worth it
estimate_parasitics -global_routing
set setup_wns [worst_slack -max -corner ss]
set hold_wns [worst_slack -min]
puts [format "route: after global routing, setup WNS %.1f ps at SS, hold WNS %.1f ps in both modes" $setup_wns $hold_wns]
if {$setup_wns < $route_setup_floor} {
    error "route: setup WNS [format %.1f $setup_wns] ps is below $route_setup_floor ps, so detailed routing is not started"
}

# Detailed route; antenna rules come from the technology LEF, which has none for ASAP7
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# The routed repair keeps the slew limit set above. Neither the kit's Liberty nor the constraints limit slew,
# so without it the repair sees no slew to mend.
# Repair on extracted wires, by the hook of the tool layer. The global-route estimate left the hold slack
# of the scan_in paths 12 ps better than extraction found it.
source $::env(ROUTED_REPAIR_HOOK)
write_db $out/routed.odb
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
puts "route: $antenna_violations antenna violations"

# Fill every gap in the rows; the taps stay
filler_placement $filler_masters
global_connect
check_placement -verbose
report_spare_sites $out/spare_sites.rpt $spare_region_margin

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Chains as routed, for the scan shift simulation
source $flow_dir/scan_trace.tcl
trace_scan_chains $out/scan_chains.tsv
puts "route: done"
