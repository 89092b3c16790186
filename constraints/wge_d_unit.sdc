# One array element or the array of wge_d alone (ps, fF)

# Clocks
# The accumulators run on a gated copy of the core clock. It gets a clock of its own here, so that the
# accumulate loop is timed alone as it is inside the block.
create_clock -name core_clk -period 1250 [get_ports clk]
create_clock -name accumulate_clk -period 1250 [get_ports -quiet accumulate_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_case_analysis 0 [get_ports -quiet scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Ports
# Every input is taken as launched by a register of the core and every output as read by one.
set unit_inputs [lsearch -all -inline -not [all_inputs] [get_ports {clk accumulate_clk}]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $unit_inputs
set_load 10 [all_outputs]
set_input_delay -clock core_clk 0 $unit_inputs
set_output_delay -clock core_clk 0 [all_outputs]
