include = "signoff/wge.limits.toml"
design = "design.json"

# SRAMs: the kit's views, with the project's simulation models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched in the layout, so the RTL and the synthesized netlist have none.
# Functional mode holds both scan controls at 0.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops are swapped in and the chains stitched after placement. The RTL leaves scan_out at 0 and scan_in unconnected."

# Port budgets in the shift mode, which the functional budgets do not cover. Stream ports keep
# their functional figures; scan ports and the resets, driven by the tester, get a quarter period.
[[timing.port]]
name = "fill_t*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.620]

[[timing.port]]
name = "rb_t*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.620]

[[timing.port]]
name = "grad_t*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.620]

[[timing.port]]
name = "ring_rx_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_tx_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.5]

# A gather that restarts late after a drain must fail the throughput checks.
[[fault]]
patch = "tests/faults/gather_restart_late.patch"
fails = "bench"
