# Clock tree stage

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC_FILE)
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set out $::env(OUT_DIR)

# Free sites beside the ECO spares in this stage's legalizations
source $flow_dir/spares_keep.tcl
pad_spares $spare_padding_sites

# Clock wires are priced on M5, where the tree will run
set_wire_rc -clock -layer $clock_wire_layer

# The SRAM clock pins stay on the tree. Taken off and hung on a leaf net afterwards, each 25 fF pin made
# its leaf late and the SRAMs came 22 to 129 ps after the registers; kept on, with the tool layer's limits,
# the tree builder clocked them 12 to 35 ps before the registers in the routed runs. Moved one level up the
# tree, they came 0.5 to 45 ps before the registers once routed, the other registers 9 ps later on average,
# and the hold buffers on the bank SRAM inputs rose from 577 to 931.
clock_tree_synthesis -buf_list $clock_buffers {*}$::env(CLOCK_TREE_OPTIONS)
source $flow_dir/scan_restitch.tcl
estimate_parasitics -placement
write_db $out/tree.odb
write_def $out/tree.def

# Constraints of both modes again, with the tree built
source $flow_dir/modes.tcl
estimate_parasitics -placement

# Setup at the slow corner, then hold at the fast one with a margin, in both modes
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
optimize_mirroring

write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
puts "cts: done"
