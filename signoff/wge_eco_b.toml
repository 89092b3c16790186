include = ["signoff/wge.limits.toml", "signoff/wge.power.toml"]
name = "wge-eco-b"
design = "eco/b/design.json"

[vars]
build = "build"

# ECO B on the routed ECO A: its layout, and the whole-block synthesis of the patched RTL
[files]
synth = "$build/eco/synth/b/wge.v"
def = "$build/eco_b/final.def"
gds = "$build/eco_b/wge.gds"

# Against the routed ECO A
[frozen]
start = "$build/eco_a/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_regs.error[2]$_DFF_P_",
    "_4335_",
    "hold9353",
    "rebuffer2571",
    "rebuffer2572",
    "rebuffer7076",
    "rebuffer714",
    "rebuffer715",
    "rebuffer716",
    "rebuffer717",
    "rebuffer7404",
    "rebuffer745",
    "rebuffer746",
    "remap7495",
    "remap7547",
    "remap7548",
    "u_fill._0766_",
    "u_fill._0769_",
    "u_fill._0770_",
    "u_fill._0773_",
    "u_fill._0774_",
    "u_fill._0776_",
    "u_fill._0777_",
    "u_fill._0778_",
    "u_fill._0779_",
    "u_fill._0780_",
    "u_fill._0781_",
    "u_fill._0782_",
    "u_fill._0783_",
    "u_fill._0784_",
    "u_fill._0785_",
    "u_fill._0786_",
    "u_fill._0787_",
    "u_fill._0788_",
    "u_fill._0789_",
    "u_fill._0790_",
    "u_fill._0791_",
    "u_fill._0792_",
    "u_fill._0793_",
    "u_fill._0794_",
    "u_fill._0796_",
    "u_fill._0797_",
    "u_fill._0798_",
    "u_fill._0799_",
    "u_fill._0800_",
    "u_fill._0801_",
    "u_fill._0803_",
    "u_fill._0804_",
    "u_fill._0805_",
    "u_fill._0806_",
    "u_fill._0807_",
    "u_fill._0808_",
    "u_fill._0809_",
    "u_fill._0810_",
    "u_fill._0812_",
    "u_fill._0813_",
    "u_fill._0814_",
    "u_fill._0815_",
    "u_fill._0816_",
    "u_fill._0817_",
    "u_fill._0818_",
    "u_fill._0819_",
    "u_fill._0820_",
    "u_fill._0821_",
    "u_fill._0822_",
    "u_fill._0824_",
    "u_fill._0825_",
    "u_fill._0826_",
    "u_fill._0827_",
    "u_fill._0828_",
    "u_fill._0829_",
    "u_fill._0831_",
    "u_fill._0832_",
    "u_fill._0834_",
    "u_fill._0835_",
    "u_fill._0836_",
    "u_fill._0837_",
    "u_fill._0838_",
    "u_fill._0839_",
    "u_fill._0841_",
    "u_fill._0842_",
    "u_fill._0843_",
    "u_fill._0844_",
    "u_fill._0845_",
    "u_fill._0846_",
    "u_fill._0848_",
    "u_fill._0849_",
    "u_fill._0850_",
    "u_fill._0851_",
    "u_fill._0852_",
    "u_fill._0853_",
    "u_fill._0984_",
    "u_fill._0986_",
    "u_fill._0987_",
    "u_fill._0990_",
    "u_fill._0991_",
    "u_fill._0993_",
    "u_fill._0994_",
    "u_fill._0996_",
    "u_fill._0997_",
    "u_fill._0998_",
    "u_fill._0999_",
    "u_fill._1000_",
    "u_fill._1001_",
    "u_fill._1002_",
    "u_fill._1003_",
    "u_fill._1004_",
    "u_fill._1005_",
    "u_fill._1006_",
    "u_fill._1007_",
    "u_fill._1008_",
    "u_fill._1009_",
    "u_fill._1010_",
    "u_fill._1011_",
    "u_fill._1012_",
    "u_fill._1013_",
    "u_fill._1014_",
    "u_fill._1015_",
    "u_fill._1016_",
    "u_fill._1017_",
    "u_fill._1018_",
    "u_fill._1019_",
    "u_fill._1020_",
    "u_fill._1021_",
    "u_fill._1022_",
    "u_fill._1023_",
    "u_fill._1024_",
    "u_fill._1025_",
    "u_fill._1026_",
    "u_fill._1027_",
    "u_fill._1028_",
    "u_fill._1029_",
    "u_fill._1030_",
    "u_fill._1031_",
    "u_fill._1032_",
    "u_fill._1033_",
    "u_fill._1034_",
    "u_fill._1035_",
    "u_fill._1036_",
    "u_fill._1037_",
    "u_fill._1038_",
    "u_fill._1039_",
    "u_fill._1040_",
    "u_fill._1041_",
    "u_fill._1042_",
    "u_fill._1043_",
    "u_fill._1044_",
    "u_fill._1045_",
    "u_fill._1046_",
    "u_fill._1047_",
    "u_fill._1048_",
    "u_fill._1049_",
    "u_fill._1050_",
    "u_fill._1051_",
    "u_fill._1052_",
    "u_fill._1053_",
    "u_fill._1054_",
    "u_fill._1183_",
    "u_fill._1184_",
    "u_fill._1185_",
    "u_fill._1186_",
    "u_fill._1187_",
    "u_fill._1188_",
    "u_fill._1189_",
    "u_fill._1190_",
    "u_fill._1191_",
    "u_fill._1192_",
    "u_fill._1193_",
    "u_fill._1194_",
    "u_fill._1382_",
    "u_fill._1384_",
    "u_gather._0796_",
    "u_gather._0797_",
    "u_gather._0840_",
    "u_gather._0845_",
    "u_gather._0846_",
    "u_gather._0847_",
    "u_gather._0848_",
    "u_gather._0849_",
    "u_gather._0856_",
    "u_gather._0857_",
    "u_gather._0859_",
    "u_gather._0860_",
    "u_gather._0861_",
    "u_gather._0862_",
    "u_regs._1146_",
    "u_regs._1147_",
    "u_regs._1148_",
    "u_regs._1149_",
]
reason = "ECO B adds one flip-flop, u_regs.error[2], on a leaf of core_clk and stitched into the chain of its clock neighbour. The other 188 names are the old cones of the changed gather, fill and register-file registers (the fill addresses and tile enables, the gather's queue and drain control, u_regs.access_read_data[2]) with the repair buffers on them, removed because the new cones left them without loads. No cell that stands in both layouts moved."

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
build = "rm -rf build/eco/base build/eco/a build/eco/b && make -f eco/Makefile ECO_DIR=build/eco eco-copy"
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

# Hand-off views of the revision with both ECOs (make handoff HANDOFF_NAME=eco_b ...): each committed copy
# must equal the one just built
[[rebuilt]]
committed = "handoff/eco_b/wge.lef"
built = "$build/handoff/eco_b/wge.lef"

[[rebuilt]]
committed = "handoff/eco_b/wge_SS.lib"
built = "$build/handoff/eco_b/wge_SS.lib"

[[rebuilt]]
committed = "handoff/eco_b/wge_TT.lib"
built = "$build/handoff/eco_b/wge_TT.lib"

[[rebuilt]]
committed = "handoff/eco_b/wge_FF.lib"
built = "$build/handoff/eco_b/wge_FF.lib"
