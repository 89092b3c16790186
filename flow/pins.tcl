# Port placement

proc bits {name from to} {
    set names {}
    for {set i $from} {$i <= $to} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

proc pin_group {edge from to names} {
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
    set_io_pin_constraint -group -order -pin_names $names
}

# West: features beside the feature pair, rulebook beside the pair lists, gradients beside the gradient pair
set feature_bottom [expr {$y0 + $tile_top_y}]
set pairlist_bottom [expr {$y0 + $pairlist_y}]
set pairlist_top [expr {$pairlist_bottom + $pairlist_height}]
set gradient_top [expr {$y0 + $tile_bottom_y + $tile_height}]

pin_group left $feature_bottom [expr {$y0 + $core_height}] \
    [concat [bits fill_tdata 0 63] [bits fill_tdata 128 191]]
pin_group left $pairlist_top $feature_bottom \
    [concat fill_tvalid fill_tready fill_tlast [bits fill_tuser 0 7]]
pin_group left $pairlist_bottom $pairlist_top \
    [concat rb_tvalid rb_tready rb_tlast [bits rb_tuser 0 3] [bits rb_tdata 0 63]]
pin_group left $y0 $gradient_top \
    [concat [bits fill_tdata 64 127] [bits fill_tdata 192 255]]

# East: gradients between the bank pairs
set bank_gap_bottom [expr {$y0 + $bank_bottom_y + $bank_height}]
set bank_gap_top [expr {$y0 + $bank_top_y}]
pin_group right $bank_gap_bottom $bank_gap_top \
    [concat grad_tvalid grad_tready grad_tlast [bits grad_tdata 0 255]]

# North: the ring over the middle of the array strip
set strip_left [expr {$x0 + $west_edge}]
set strip_right [expr {$x0 + $east_edge}]
set strip_middle [expr {($strip_left + $strip_right) / 2}]
pin_group top [expr {$strip_middle - 20}] [expr {$strip_middle + 20}] \
    [concat ring_clk ring_rst_n ring_rx_valid [bits ring_rx_data 0 7] ring_tx_valid [bits ring_tx_data 0 7]]

# South: core clock, reset and scan
pin_group bottom [expr {$strip_middle - 20}] [expr {$strip_middle + 20}] \
    [concat core_clk core_rst_n scan_en scan_mode [bits scan_in 0 8] [bits scan_out 0 8]]

# Keep the ports of a pin placement where one is given, else place them by group
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
    source $::env(PIN_PLACEMENT)
    file copy -force $::env(PIN_PLACEMENT) $::env(OUT_DIR)/pins.tcl
    puts "pins: kept from $::env(PIN_PLACEMENT)"
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -write_pin_placement $::env(OUT_DIR)/pins.tcl
}

# Every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] { if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 } }
    if {!$placed} { error "port [$bterm getName] was not placed" }
}
