# Timing and area of a stage

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
read_db $::env(REPORT_ODB)

set block [ord::get_db_block]
set out $::env(OUT_DIR)
set stage $::env(REPORT_STAGE)
set clocks [expr {[info exists ::env(REPORT_CLOCKS)] ? $::env(REPORT_CLOCKS) : "ideal"}]
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]

# Constraints, with the port budgets on the tree once it is built
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FILE)
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# Wires: placement estimate, or extraction of the routed metal
if {$parasitics eq "extracted"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/$stage.spef
    foreach corner {ss ff} { read_spef -corner $corner $out/$stage.spef }
} else {
    estimate_parasitics -placement
}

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

# Cells, area and threshold mix, without taps and fillers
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
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[string match SDFH* [$master getName]]} { incr flops }
}
figure $summary cells $cells
figure $summary cell_area_um2 [format %.1f $area]
figure $summary scan_flops $flops
figure $summary slvt_cells $slvt
figure $summary slvt_share [format %.3f [expr {double($slvt) / $cells}]]
figure $summary supply_pins_unconnected $unconnected
figure $summary macros_unplaced $unplaced
close $summary

# Clock latency at every register and macro clock pin, at the slow corner, with the registers on port paths marked
if {$clocks eq "propagated"} {
    set port_registers [dict create]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells { dict set port_registers [get_full_name $cell] 1 }
    }
    set latency [open $out/$stage.latency.tsv w]
    puts $latency "clock\tpin\tkind\tport_register\tlatency_ps"
    foreach clock {core_clk ring_clk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_property $pin instance]
            set kind [expr {[string match fakeram* [get_property $cell ref_name]] ? "macro" : "register"}]
            set on_port [dict exists $port_registers [get_full_name $cell]]
            puts $latency [format "%s\t%s\t%s\t%d\t%.2f" $clock [get_full_name $pin] $kind $on_port [get_property $pin arrival_max_rise]]
        }
    }
    close $latency
    puts "report: clock latencies in [file tail $out/$stage.latency.tsv]"
}

# Routing estimate of a placed stage, for congestion only; the database is not written back
if {$parasitics ne "extracted"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route -allow_congestion -congestion_report_file $out/$stage.congestion.rpt
}
