include = ["signoff/wge.limits.toml", "signoff/wge.power.toml"]
name = "wge-eco-c"
design = "eco/c/design.json"

[vars]
build = "build"

# ECO C on the routed revision with both ECOs: its layout, and the whole-block synthesis of the patched RTL
[files]
synth = "$build/eco/synth/c/wge.v"
def = "$build/eco_c/final.def"
gds = "$build/eco_c/wge.gds"

# Against the routed revision with both ECOs
[frozen]
start = "$build/eco_b/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "eco_b_cell_450",
    "eco_b_cell_452",
    "eco_b_cell_454",
    "u_gather._0982_",
    "u_gather.run_filled$_DFF_P_",
    "u_regs._1987_",
]
reason = "ECO C adds one flip-flop, u_gather.run_filled, the record of a filled run, on a leaf of core_clk and stitched into the chain of its clock neighbour. The other five names are the old cones of the close decision in the gather and the register file (the drain counter, the pending close, the close marker to the array and the register file's drain start event), three of them cells that ECO B added, removed because the new cones left them without loads. No cell that stands in both layouts moved."

# ECO size: cells added and moved together
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 500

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

# In shift mode the tester drives the resets through the synchronizer bypass, so they carry a
# data budget that must reach the other domain's reset synchronizer within the 1.25 ns bound.
[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.5]

# Scan ports are live in the functional netlist once the chains are stitched. They take the
# budgets of the streams in their own domain (the ring chain's port has the ring's 4.5 ns).
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.62]

# A gather that restarts late after a drain must fail the throughput checks.
[[fault]]
patch = "tests/faults/gather_restart_late.patch"
# The ECO bench reads the patched copies of the RTL, so they are made again from the faulty RTL
build = "rm -rf build/eco/base build/eco/a build/eco/b build/eco/c && make -f eco/Makefile ECO_DIR=build/eco eco-copy"
fails = "bench"

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.access_request", "u_regs.access_acknowledge"]
reason = "request and acknowledge of the register handshake, each taken into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_address", "u_ring.access_command", "u_ring.access_write_data"]
reason = "held by the ring side from before the request until the acknowledge; the core uses them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_read_data", "u_regs.access_status"]
reason = "held by the core side from before the acknowledge until the next request; the ring captures them only after its acknowledge synchronizer"

# Resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "ring_rst_n"]
reason = "in shift mode scan_mode bypasses the reset synchronizers, so the tester drives each reset straight to its flip-flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.reset_pipe"]
reason = "asynchronous core reset port, synchronized in its own domain at assertion and release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.reset_pipe"]
reason = "asynchronous ring reset port, synchronized in its own domain at assertion and release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.reset_pipe[2]", "u_ring_reset_sync.reset_pipe[2]"]
reason = "each domain's synchronized reset, taken into the other domain through a two-stage synchronizer so that the side that stays up closes an open access"

# Hand-off views of revision C (make handoff-eco-c): each committed copy
# must equal the one just built
[[rebuilt]]
committed = "handoff/eco_c/wge.lef"
built = "$build/handoff/eco_c/wge.lef"

[[rebuilt]]
committed = "handoff/eco_c/wge_SS.lib"
built = "$build/handoff/eco_c/wge_SS.lib"

[[rebuilt]]
committed = "handoff/eco_c/wge_TT.lib"
built = "$build/handoff/eco_c/wge_TT.lib"

[[rebuilt]]
committed = "handoff/eco_c/wge_FF.lib"
built = "$build/handoff/eco_c/wge_FF.lib"
