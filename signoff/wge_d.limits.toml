# Bromoform-WGE revision D sign-off limits, from the specification
# The targets of the 800 MHz revisions. The outline follows from 46% starting utilization at revision D's
# first synthesis and joins these limits at its RTL freeze.

kind = "block"
kit = "asap7"

# ceiling: twice the planned 52,000 placed cells
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# macro power assumed for the drop analysis
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_64x256 = 5.0
fakeram7_256x34 = 1.5

[timing]
max_delay_ns = 1.25

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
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
