# One unit of wge alone at 1.0 ns (ps, fF)

# Clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_case_analysis 0 [get_ports -quiet scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Ports
# Every input is taken as launched by a register of the core and every output as read by one, so the
# unit's logic is sized for a whole period as it is inside the block.
set unit_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $unit_inputs
set_load 10 [all_outputs]
set_input_delay -clock core_clk 0 $unit_inputs
set_output_delay -clock core_clk 0 [all_outputs]
