# SRAM supply check

# Count the vias that the grid builder could not place
proc failed_via_count {report} {
    if {![file exists $report]} { return 0 }
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $file
    return $count
}

# Mirror or rotate a macro's pin box into the die
proc placed_box {inst box} {
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set x1 [$bbox xMax]
    set y1 [$bbox yMax]
    set lx0 [$box xMin]
    set ly0 [$box yMin]
    set lx1 [$box xMax]
    set ly1 [$box yMax]
    switch [$inst getOrient] {
        R0 { return [list [expr {$x0 + $lx0}] [expr {$y0 + $ly0}] [expr {$x0 + $lx1}] [expr {$y0 + $ly1}]] }
        MY { return [list [expr {$x1 - $lx1}] [expr {$y0 + $ly0}] [expr {$x1 - $lx0}] [expr {$y0 + $ly1}]] }
        MX { return [list [expr {$x0 + $lx0}] [expr {$y1 - $ly1}] [expr {$x0 + $lx1}] [expr {$y1 - $ly0}]] }
        R180 { return [list [expr {$x1 - $lx1}] [expr {$y1 - $ly1}] [expr {$x1 - $lx0}] [expr {$y1 - $ly0}]] }
        default { error "grid check: [$inst getName] has orientation [$inst getOrient]" }
    }
}

# Every supply shape of every macro must hold a via of its own net from its own layer upward
proc check_macro_supplies {report_file} {
    set block [ord::get_db_block]
    set out [open $report_file w]
    puts $out "macro\tpin\tlayer\tshapes\treached"
    set macros 0
    set shapes 0
    set reached 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        incr macros
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            set iterm [$inst findITerm [$mterm getName]]
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "grid check: [$inst getName]/[$mterm getName] has no net" }

            # Vias of the net inside the macro
            set bbox [$inst getBBox]
            set vias {}
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia]} continue
                    if {[$sbox xMax] < [$bbox xMin] || [$sbox xMin] > [$bbox xMax] || [$sbox yMax] < [$bbox yMin] || [$sbox yMin] > [$bbox yMax]} continue
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    lappend vias [list [[$via getBottomLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }

            # Each pin shape needs one via from its layer
            set pin_shapes 0
            set pin_reached 0
            set layer ""
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    lassign [placed_box $inst $box] x0 y0 x1 y1
                    incr pin_shapes
                    foreach via $vias {
                        lassign $via via_layer vx0 vy0 vx1 vy1
                        if {$via_layer ne $layer} continue
                        if {$vx1 <= $x0 || $vx0 >= $x1 || $vy1 <= $y0 || $vy0 >= $y1} continue
                        incr pin_reached
                        break
                    }
                }
            }
            puts $out "[$inst getName]\t[$mterm getName]\t$layer\t$pin_shapes\t$pin_reached"
            incr shapes $pin_shapes
            incr reached $pin_reached
        }
    }
    close $out
    return [list $macros $shapes $reached]
}

set failed_vias [failed_via_count $::env(OUT_DIR)/grid_failed_vias.rpt]
lassign [check_macro_supplies $::env(OUT_DIR)/grid_macros.rpt] macro_count shape_count reached_count
puts "grid: $failed_vias vias failed"
puts "grid: $macro_count macros, $reached_count of $shape_count supply shapes reached by a via of their own net"
if {$macro_count == 0 || $shape_count == 0} { error "grid check: no macro supply shapes found" }
if {$failed_vias > 0 || $reached_count < $shape_count} {
    error "grid check: $failed_vias failed vias, [expr {$shape_count - $reached_count}] macro supply shapes unreached"
}
