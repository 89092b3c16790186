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
    "_4065_",
    "_4067_",
    "_4142_",
    "_4395_",
    "_4396_",
    "_4406_",
    "_4419_",
    "_4420_",
    "_4421_",
    "_4443_",
    "_4445_",
    "_4446_",
    "_4447_",
    "_4451_",
    "hold7723",
    "hold7729",
    "hold7740",
    "hold7741",
    "hold7752",
    "hold8608",
    "hold8769",
    "hold8826",
    "load_slew5531",
    "rebuffer2368",
    "rebuffer2556",
    "rebuffer3720",
    "rebuffer6681",
    "rebuffer674",
    "rebuffer675",
    "rebuffer676",
    "rebuffer678",
    "rebuffer6798",
    "rebuffer6806",
    "rebuffer6812",
    "rebuffer6819",
    "rebuffer700",
    "rebuffer702",
    "rebuffer703",
    "rebuffer740",
    "rebuffer741",
    "rebuffer742",
    "rebuffer743",
    "rebuffer744",
    "rebuffer745",
    "rebuffer746",
    "remap5751",
    "remap6898",
    "remap6899",
    "remap6917",
    "remap6918",
    "remap6926",
    "remap6927",
    "remap6935",
    "remap6955",
    "remap6971",
    "remap6972",
    "remap6986",
    "u_fill._0786_",
    "u_fill._0787_",
    "u_fill._0788_",
    "u_fill._0794_",
    "u_fill._0795_",
    "u_fill._0796_",
    "u_fill._0797_",
    "u_fill._0798_",
    "u_fill._0799_",
    "u_fill._0800_",
    "u_fill._0801_",
    "u_fill._0802_",
    "u_fill._0803_",
    "u_fill._0804_",
    "u_fill._0805_",
    "u_fill._0806_",
    "u_fill._0807_",
    "u_fill._0808_",
    "u_fill._0809_",
    "u_fill._0810_",
    "u_fill._0811_",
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
    "u_fill._0823_",
    "u_fill._0824_",
    "u_fill._0825_",
    "u_fill._0826_",
    "u_fill._0827_",
    "u_fill._0828_",
    "u_fill._0829_",
    "u_fill._0830_",
    "u_fill._0832_",
    "u_fill._0833_",
    "u_fill._0834_",
    "u_fill._0836_",
    "u_fill._0837_",
    "u_fill._0838_",
    "u_fill._0839_",
    "u_fill._0840_",
    "u_fill._0841_",
    "u_fill._0842_",
    "u_fill._0843_",
    "u_fill._0845_",
    "u_fill._0846_",
    "u_fill._0847_",
    "u_fill._0848_",
    "u_fill._0849_",
    "u_fill._0850_",
    "u_fill._0851_",
    "u_fill._0852_",
    "u_fill._0853_",
    "u_fill._0855_",
    "u_fill._0856_",
    "u_fill._0857_",
    "u_fill._0858_",
    "u_fill._0859_",
    "u_fill._0860_",
    "u_fill._0861_",
    "u_fill._0864_",
    "u_fill._0865_",
    "u_fill._0866_",
    "u_fill._0867_",
    "u_fill._0868_",
    "u_fill._0869_",
    "u_fill._0872_",
    "u_fill._0873_",
    "u_fill._0874_",
    "u_fill._0875_",
    "u_fill._0876_",
    "u_fill._0877_",
    "u_fill._0880_",
    "u_fill._0881_",
    "u_fill._0882_",
    "u_fill._0883_",
    "u_fill._0884_",
    "u_fill._0885_",
    "u_fill._1019_",
    "u_fill._1020_",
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
    "u_fill._1034_",
    "u_fill._1036_",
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
    "u_fill._1055_",
    "u_fill._1056_",
    "u_fill._1057_",
    "u_fill._1058_",
    "u_fill._1059_",
    "u_fill._1060_",
    "u_fill._1061_",
    "u_fill._1062_",
    "u_fill._1063_",
    "u_fill._1064_",
    "u_fill._1065_",
    "u_fill._1066_",
    "u_fill._1067_",
    "u_fill._1068_",
    "u_fill._1069_",
    "u_fill._1070_",
    "u_fill._1071_",
    "u_fill._1072_",
    "u_fill._1073_",
    "u_fill._1074_",
    "u_fill._1075_",
    "u_fill._1076_",
    "u_fill._1077_",
    "u_fill._1078_",
    "u_fill._1079_",
    "u_fill._1080_",
    "u_fill._1081_",
    "u_fill._1082_",
    "u_fill._1083_",
    "u_fill._1084_",
    "u_fill._1085_",
    "u_fill._1086_",
    "u_fill._1087_",
    "u_fill._1088_",
    "u_fill._1089_",
    "u_fill._1090_",
    "u_fill._1091_",
    "u_fill._1221_",
    "u_fill._1222_",
    "u_fill._1223_",
    "u_fill._1224_",
    "u_fill._1225_",
    "u_fill._1226_",
    "u_fill._1227_",
    "u_fill._1228_",
    "u_fill._1229_",
    "u_fill._1230_",
    "u_fill._1417_",
    "u_fill._1419_",
    "u_gather._0902_",
    "u_gather._0903_",
    "u_gather._0904_",
    "u_gather._0905_",
    "u_gather._0906_",
    "u_gather._0907_",
    "u_gather._0908_",
    "u_gather._0909_",
    "u_gather._0910_",
    "u_gather._0911_",
    "u_gather._0912_",
    "u_gather._0913_",
    "u_gather._0914_",
    "u_gather._0949_",
    "u_gather._0964_",
    "u_gather._0965_",
    "u_gather._0966_",
    "u_gather._0967_",
    "u_gather._0968_",
    "u_gather._0969_",
    "u_gather._0970_",
    "u_gather._0971_",
    "u_gather._0972_",
    "u_gather._0981_",
    "u_gather._0983_",
    "u_gather._0984_",
    "u_gather._0985_",
    "u_gather._0986_",
    "u_regs._1138_",
    "u_regs._1139_",
    "u_regs._1140_",
    "u_regs._1141_",
    "u_regs.error[2]$_DFF_P_",
    "u_rulebook._350_",
    "u_rulebook._351_",
    "u_rulebook._355_",
    "u_rulebook._356_",
    "u_rulebook._357_",
    "u_rulebook._358_",
    "u_rulebook._361_",
    "u_rulebook._364_",
    "u_rulebook._367_",
    "u_rulebook._368_",
    "u_rulebook._371_",
    "u_rulebook._374_",
    "u_rulebook._377_",
    "u_rulebook._378_",
    "u_rulebook._381_",
    "u_rulebook._452_",
    "u_rulebook._454_",
    "u_rulebook._456_",
    "u_rulebook._457_",
    "u_rulebook._458_",
    "u_rulebook._459_",
    "u_rulebook._460_",
    "u_rulebook._461_",
    "u_rulebook._462_",
    "u_rulebook._463_",
    "u_rulebook._464_",
    "u_rulebook._465_",
    "u_rulebook._466_",
    "u_rulebook._467_",
    "u_rulebook._468_",
    "u_rulebook._469_",
    "u_rulebook._470_",
    "u_rulebook._471_",
    "u_rulebook._472_",
    "u_rulebook._473_",
    "u_rulebook._477_",
    "u_rulebook._497_",
    "u_rulebook._498_",
    "u_rulebook._499_",
    "u_rulebook._522_",
    "u_rulebook._524_",
    "u_rulebook._526_",
    "u_rulebook._527_",
    "u_rulebook._530_",
    "u_rulebook._532_",
    "u_rulebook._533_",
    "u_rulebook._536_",
    "u_rulebook._537_",
    "u_rulebook._539_",
    "u_rulebook._541_",
    "u_rulebook._578_",
    "u_rulebook._579_",
    "u_rulebook._580_",
    "u_rulebook._582_",
    "u_rulebook._583_",
    "u_rulebook._610_",
    "u_rulebook._613_",
    "u_rulebook._615_",
    "u_rulebook._619_",
    "u_rulebook._620_",
    "u_rulebook._621_",
    "u_rulebook._622_",
    "u_rulebook._623_",
    "u_rulebook.skip_pending$_DFF_P_",
    "u_rulebook.track_offset[0]$_DFFE_PP_",
    "u_rulebook.track_offset[1]$_DFFE_PP_",
    "u_rulebook.track_offset[2]$_DFFE_PP_",
    "u_rulebook.track_offset[3]$_DFFE_PP_",
    "u_rulebook.track_offset[4]$_DFFE_PP_",
    "u_rulebook.track_open$_DFFE_PP_",
    "u_rulebook.write_held$_SDFF_PP0_",
]
reason = "ECO B adds nine flip-flops, each on a leaf of core_clk and stitched into the chain of its clock neighbour: u_regs.error[2], and in the rulebook reader the run that the written entries leave open (track_open, track_offset[4:0]), the skip held for the next buffer (skip_pending) and the select of a skipped beat's write (write_held). The other 317 names are the old cones of the changed gather, fill, rulebook and register-file registers (the fill addresses and tile enables, the gather's queue and drain control, the pair-list reads and writes, which follow the gather's pops and the skipped beats, and the register file's read data) with the repair buffers on them, removed because the new cones left them without loads. No cell that stands in both layouts moved."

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
