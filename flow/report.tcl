# Timing and area of a placed stage

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set out $::env(OUT_DIR)
set stage $::env(REPORT_STAGE)
estimate_parasitics -placement

# Setup at the slow corner
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/$stage.setup.rpt
report_checks -path_delay max -corner ss -group_path_count 200 -format end > $out/$stage.setup_ends.rpt

# Hold at the fast corner
report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/$stage.hold.rpt

# Constraint health
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
    > $out/$stage.check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.electrical.rpt

# Summary figures
set summary [open $out/$stage.summary w]
proc figure {channel name value} {
    puts $channel "$name\t$value"
    puts "report: $name $value"
}
figure $summary setup_wns_ps [format %.1f [worst_slack -max -corner ss]]
figure $summary setup_tns_ps [format %.1f [total_negative_slack -max -corner ss]]
figure $summary hold_wns_ps [format %.1f [worst_slack -min -corner ff]]
figure $summary hold_tns_ps [format %.1f [total_negative_slack -min -corner ff]]

# Cells, area and threshold mix, without taps
set cells 0
set area 0.0
set unconnected 0
set unplaced 0
set slvt 0
set flops 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
    if {[$master isBlock] && ![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[string match SDFH* [$master getName]]} { incr flops }
}
figure $summary cells $cells
figure $summary cell_area_um2 [format %.1f $area]
figure $summary scan_flops $flops
figure $summary slvt_share [format %.3f [expr {double($slvt) / $cells}]]
figure $summary supply_pins_unconnected $unconnected
figure $summary macros_unplaced $unplaced
close $summary

# Routing estimate, for congestion only; the database is not written back
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $out/$stage.congestion.rpt
