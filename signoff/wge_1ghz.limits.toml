# Bromoform-WGE 1 GHz grade sign-off limits, from the specification
# The targets of the 800 MHz revisions at a core period of 1.0 ns. The port budgets stay as specified,
# because the neighbours' clock-to-output and the wires between the blocks do not shrink with the period.
# The SRAM power scales with the clock, and the crossing bounds are one core period.

kind = "block"
kit = "asap7"

# ceiling: twice the planned 52,000 placed cells
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# macro power assumed for the drop analysis: the specification's figures at 800 MHz times 1.25
[power.macro_mw]
fakeram_256x64 = 3.75
fakeram7_64x256 = 6.25
fakeram7_256x34 = 1.875

# crossing bounds: one core period
[timing]
max_delay_ns = 1.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# port budgets in the functional mode
[[timing.port]]
name = "fill_t*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.620]

[[timing.port]]
name = "rb_t*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.620]

[[timing.port]]
name = "grad_t*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.620]

[[timing.port]]
name = "ring_rx_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_tx_*"
modes = ["func"]
output_ns = [0.0, 4.5]

# drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput in the workload run
[[goal]]
figure = "bench_offset_stall_max"
max = 24

[[goal]]
figure = "array_excess_cycles"
value = "bench_busy_cycles - bench_pairs - 24 * bench_offsets"
max = 0

# the outline follows from 46% starting utilization and joins these limits at the grade's RTL freeze
