# Layout settings by stage

# Outline
set utilization_target 0.46
set strip_utilization_target 0.46
set aspect_ratio 1.3
set core_margin 2.16

# Core and channels of the delivered floorplan, and so every macro's place, kept while the cells fit them
set fixed_core_size {233.064 179.280}
set fixed_channels {10.712 41.864}

# Units by region: the strip is sized by the array alone, the channels by the units they hold
set strip_units {u_array}
set north_units {u_regs u_ring}
set west_units {u_fill u_rulebook u_gather}
set east_units {u_flush u_readout}

# Placement grid for macros: the site in x; rows (0.27) against the M4 tracks of the pins (0.048) in y
set macro_grid_x 0.054
set macro_grid_y 2.16

# Macros and channels
set macro_halo_x 1.08
set macro_halo_y 1.08
set hold_buffer_master BUFx2_ASAP7_75t_L
set hold_buffers_per_input 5

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins, on the kit's pin layers
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set bump_pitch 50.0
set bump_pad 16.0
# M5 straps over logic and macros: a VDD and VSS pair every pitch, and the room for a rail via between a
# strap and a macro's halo edge. A strap 0.05 um from a halo edge got all its rail vias, one 0.012 um from it
# none.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.95
set strap_clearance 0.04
# M8 and M9 mesh: strap width, and the pitch of a VDD and VSS pair
set mesh_width 1.6
set mesh_pitch 6.0

# Global placement
set placement_density 0.50

# Scan: chain count in the core domain (the ring has one), and the band of the serpentine order
set scan_enable_port scan_en
set scan_core_chains 8
set scan_band_height 2.16

# ECO spares: each group stands at the centre of the cells whose names match its patterns, and takes one
# of the sets below (masters and counts). ECO A changes the four flush lanes and the register file, ECO B
# the gather's marker decode and the register file; the drain group covers the array's drain and stall
# control. The sizes are derived in the specification (ECO provisions).
set spare_groups {
    flush_lane_0 {u_flush.g_convert[0].* u_flush.g_add[0].*}
    flush_lane_1 {u_flush.g_convert[1].* u_flush.g_add[1].*}
    flush_lane_2 {u_flush.g_convert[2].* u_flush.g_add[2].*}
    flush_lane_3 {u_flush.g_convert[3].* u_flush.g_add[3].*}
    registers {u_regs.*}
    gather {u_gather.*}
    drain {u_array.drain_* u_array.decoded_* u_array.product_valid* u_array.shift_half*}
}
set spare_group_set {
    flush_lane_0 lane flush_lane_1 lane flush_lane_2 lane flush_lane_3 lane
    registers registers gather gather drain drain
}
set spare_sets {
    lane {
        INVx1_ASAP7_75t_R 5 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 3 AND2x2_ASAP7_75t_R 3 OR2x2_ASAP7_75t_R 3
        AO21x1_ASAP7_75t_R 2 OA21x2_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2 AO331x1_ASAP7_75t_R 2 OA331x1_ASAP7_75t_R 2
        XOR2x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_L 2
    }
    registers {
        INVx1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 3 AND2x2_ASAP7_75t_R 3 OR2x2_ASAP7_75t_R 3
        AO21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_L 4
    }
    gather {
        INVx1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 AND2x2_ASAP7_75t_R 4 OR2x2_ASAP7_75t_R 4
        AO21x1_ASAP7_75t_R 2 OA21x2_ASAP7_75t_R 2 OR3x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 1
        SDFHx1_ASAP7_75t_L 1
    }
    drain {
        INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 2
        AO21x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_L 1
    }
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_padding_sites 2
set spare_region_margin 3.0

# Clock tree: LVT buffers, wires priced on M5
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Repair after the tree and on extracted wires (ps)
set setup_margin 10
set hold_margin 10
set routed_hold_margin 10

# Routing: capacity held back on every signal layer, the setup slack (ps) below which detailed routing
# is not started, and the fillers
set routing_adjustment 0.25
set route_setup_floor -30
set filler_masters {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
