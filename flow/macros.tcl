# SRAM placement

# Facing pairs: the left macro of a pair is mirrored (MY) so its pin edge faces the right one across the channel
set x0 $core_margin
set y0 $core_margin
set placements [list \
    u_feature_0.u_sram   [expr {$x0 + $west_left}]         [expr {$y0 + $tile_top_y}]     MY \
    u_feature_1.u_sram   [expr {$x0 + $tile_right_x}]      [expr {$y0 + $tile_top_y}]     R0 \
    u_pairlist_0.u_sram  [expr {$x0 + $west_left}]         [expr {$y0 + $pairlist_y}]     MY \
    u_pairlist_1.u_sram  [expr {$x0 + $pairlist_right_x}]  [expr {$y0 + $pairlist_y}]     R0 \
    u_gradient_0.u_sram  [expr {$x0 + $west_left}]         [expr {$y0 + $tile_bottom_y}]  MY \
    u_gradient_1.u_sram  [expr {$x0 + $tile_right_x}]      [expr {$y0 + $tile_bottom_y}]  R0 \
    u_bank_0.u_sram      [expr {$x0 + $bank_left_x}]       [expr {$y0 + $bank_top_y}]     MY \
    u_bank_1.u_sram      [expr {$x0 + $bank_right_x}]      [expr {$y0 + $bank_top_y}]     R0 \
    u_bank_2.u_sram      [expr {$x0 + $bank_left_x}]       [expr {$y0 + $bank_bottom_y}]  MY \
    u_bank_3.u_sram      [expr {$x0 + $bank_right_x}]      [expr {$y0 + $bank_bottom_y}]  R0]

# Place and fix
foreach {name x y orientation} $placements {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro: %-20s %-3s at %8.3f %8.3f" $name $orientation \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Check that every macro of the netlist was placed here
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}
