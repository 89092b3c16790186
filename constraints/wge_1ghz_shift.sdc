# wge_1ghz scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift: every scan flop takes its scan input. The case value sits on the flip-flops' scan enables and not
# on scan_en, because a constant on a clock gate's SE pin makes the timer drop the gate's CLK to GCLK arc and
# leaves every register behind the gate unclocked. The gates' SE pins stay timed from scan_en.
set scan_flop_enables [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SE"]
set_case_analysis 1 $scan_flop_enables
# Test mode: the reset synchronizers are bypassed, so the resets come from their ports.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation, and twice that on the SRAMs, whose only view is typical
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Stream ports keep their functional budgets

# Tile fill
set fill_in [get_ports {fill_tvalid fill_tdata[*] fill_tlast fill_tuser[*]}]
set_input_delay {*}$core_outside -max 500 $fill_in
set_input_delay {*}$core_outside -min 0 $fill_in
set_output_delay {*}$core_outside -max 620 [get_ports fill_tready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_tready]

# Rulebook
set rb_in [get_ports {rb_tvalid rb_tdata[*] rb_tuser[*] rb_tlast}]
set_input_delay {*}$core_outside -max 560 $rb_in
set_input_delay {*}$core_outside -min 0 $rb_in
set_output_delay {*}$core_outside -max 620 [get_ports rb_tready]
set_output_delay {*}$core_outside -min 0 [get_ports rb_tready]

# Gradients
set grad_out [get_ports {grad_tvalid grad_tdata[*] grad_tlast}]
set_input_delay {*}$core_outside -max 500 [get_ports grad_tready]
set_input_delay {*}$core_outside -min 0 [get_ports grad_tready]
set_output_delay {*}$core_outside -max 620 $grad_out
set_output_delay {*}$core_outside -min 0 $grad_out

# Register ring
set ring_in [get_ports {ring_rx_data[*] ring_rx_valid}]
set ring_out [get_ports {ring_tx_data[*] ring_tx_valid}]
set_input_delay {*}$ring_outside -max 4500 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4500 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# In test mode the tester drives the resets in step with the shift clocks, through the synchronizer bypass.
# Each reset port then also reaches the other domain's synchronizer of that reset, whose crossing bound of
# 1.0 ns counts from the port, so the tester gets 500 ps here and not the scan ports' quarter period.
set_input_delay {*}$core_outside -max 500 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 500 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# Scan chains and the scan enable: a quarter of the shift period each way at the tester
set_input_delay {*}$core_outside -max 2500 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 2500 $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max 2500 $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$ring_outside -max 2500 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Crossings
proc must_match {label objects} {
    if {![llength $objects]} { error "crossing constraint: $label matches nothing" }
    return $objects
}

# Registers by a pattern on their full name, so that names flattened with a dot and hierarchical names both match
proc registers_matching {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    return $found
}

proc clocked_by {clock cells} {
    set names {}
    foreach cell [all_registers -clock $clock -cells] { dict set names [get_full_name $cell] 1 }
    set found {}
    foreach cell $cells {
        if {[dict exists $names [get_full_name $cell]]} { lappend found $cell }
    }
    return $found
}

proc launched_by {clock cells} {
    clocked_by $clock [get_fanin -to [get_pins -of_objects $cells] -startpoints_only -only_cells]
}

proc read_by {clock cells} {
    clocked_by $clock [get_fanout -from [get_pins -of_objects $cells] -endpoints_only -only_cells]
}

set synchronizers [registers_matching {[./]first_stage}]
set core_first [must_match "core synchronizers" [clocked_by core_clk $synchronizers]]
set ring_first [must_match "ring synchronizers" [clocked_by ring_clk $synchronizers]]
set ring_hold [must_match "ring hold registers" [registers_matching {^u_ring[./]access_(address|write_data|command)\[}]]
set core_hold [must_match "core hold registers" [registers_matching {^u_regs[./]access_(read_data|status)\[}]]

# Request and ring reset into the core go through two-stage synchronizers: bound the wire, no hold check.
set ring_to_core [must_match "ring launch into core synchronizers" [launched_by ring_clk $core_first]]
set_max_delay 1000 -ignore_clock_latency -from $ring_to_core -to $core_first
set_false_path -hold -from $ring_to_core -to $core_first
# Acknowledge and core reset into the ring, as above.
set core_to_ring [must_match "core launch into ring synchronizers" [launched_by core_clk $ring_first]]
set_max_delay 1000 -ignore_clock_latency -from $core_to_ring -to $ring_first
set_false_path -hold -from $core_to_ring -to $ring_first

# In test mode each reset port bypasses its own synchronizer and reaches the other domain's synchronizer of that reset: bound the wire, no hold check.
set ring_reset_into_core [must_match "ring reset port into core synchronizers" [clocked_by core_clk [get_fanout -from [get_ports ring_rst_n] -endpoints_only -only_cells]]]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_into_core
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_into_core
# As above, for the core reset port into the ring.
set core_reset_into_ring [must_match "core reset port into ring synchronizers" [clocked_by ring_clk [get_fanout -from [get_ports core_rst_n] -endpoints_only -only_cells]]]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_into_ring
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_into_ring

# Command, address and write data stay stable from before the request until the acknowledge, so the core reads them settled.
set core_readers [must_match "core readers of ring hold registers" [read_by core_clk $ring_hold]]
set_max_delay 1000 -ignore_clock_latency -from $ring_hold -to $core_readers
set_false_path -hold -from $ring_hold -to $core_readers
# Read data and status stay stable from before the acknowledge until the next request, so the ring reads them settled.
set ring_readers [must_match "ring readers of core hold registers" [read_by ring_clk $core_hold]]
set_max_delay 1000 -ignore_clock_latency -from $core_hold -to $ring_readers
set_false_path -hold -from $core_hold -to $ring_readers
