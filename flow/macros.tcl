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

# Keep the hold room in front of each pin edge free at placement. The blockage is soft, so that hold repair
# and legalization can still put buffers there.
set hold_room [dict create \
    [$tile_master getName] $tile_hold_room \
    [$pairlist_master getName] $pairlist_hold_room \
    [$bank_master getName] $bank_hold_room]
set halo [expr {round($macro_halo_x * $dbu)}]
foreach {name x y orientation} $placements {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set depth [expr {round([dict get $hold_room [[$inst getMaster] getName]] * $dbu)}]
    if {$orientation eq "MY"} {
        set left [expr {[$box xMax] + $halo}]
        set right [expr {$left + $depth}]
    } else {
        set right [expr {[$box xMin] - $halo}]
        set left [expr {$right - $depth}]
    }
    set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
    $blockage setSoft
}
puts "macro: hold room kept free in front of [expr {[llength $placements] / 4}] pin edges"
