# ECO spare cells

# Each group of spares stands at the centre of the cells that its ECO changes, found by name after global
# placement. Inputs are tied low, outputs are left open, and the logic spares and ties are kept from repair.
# The spare flops are left free, so that the tree builder puts them on the leaves of their neighbours, and
# the chain stitching takes them into the scan chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set scan_enable [$block findNet $scan_enable_port]
set db [ord::get_db]
set tie_master [$db findMaster $spare_tie_master]
set tie_inputs_each 8

# Centre of the cells whose names match a group's patterns, brackets taken literally
proc group_centre {patterns} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    set count 0
    set clocks [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set hit 0
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set hit 1; break }
        }
        if {!$hit} continue
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
        incr count
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { dict incr clocks [[$clock getNet] getName] }
    }
    if {$count == 0} { error "spares: no cell matches $patterns" }
    set clock_net ""
    set most 0
    dict for {net uses} $clocks {
        if {$uses > $most} { set clock_net $net; set most $uses }
    }
    list [expr {$x / $count}] [expr {$y / $count}] $count $clock_net
}

set spare_report [open $::env(OUT_DIR)/spares.rpt w]
puts $spare_report "group\tcells\tflops\tcentre_x_um\tcentre_y_um\tmatched_cells\tclock_net"
set spare_count 0
set spare_ties {}
foreach {group patterns} $spare_groups {
    lassign [group_centre $patterns] centre_x centre_y matched clock_net
    set cells [dict get $spare_sets [dict get $spare_group_set $group]]

    # Cells of the group in a small block around the centre, a few sites apart, for the legalizer to settle
    set column 0
    set row 0
    set placed 0
    set flops 0
    set tie ""
    set tie_loads $tie_inputs_each
    foreach {master_name count} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        for {set i 0} {$i < $count} {incr i} {
            set name "spare_${group}_$placed"
            set inst [odb::dbInst_create $block $master $name]
            set x [expr {$centre_x + ($column - 4) * 6 * $site_width}]
            set y [expr {$centre_y + ($row - 3) * $row_height}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr column
            if {$column == 8} { set column 0; incr row }
            incr placed

            # Inputs to a tie cell of the group, eight inputs a tie
            set is_flop [string match SDFH* $master_name]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$is_flop && $pin eq "CLK"} {
                    if {$clock_net eq ""} { error "spares: group $group has no clock net for its flops" }
                    $iterm connect [$block findNet $clock_net]
                    continue
                }
                if {$is_flop && $pin eq "SE"} { $iterm connect $scan_enable; continue }
                if {$is_flop && $pin eq "SI"} continue
                if {$tie_loads == $tie_inputs_each} {
                    set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$placed"]
                    $tie setLocation $x $y
                    $tie setPlacementStatus PLACED
                    lappend spare_ties $tie
                    set tie_net [odb::dbNet_create $block "spare_${group}_tie_net_$placed"]
                    [$tie findITerm L] connect $tie_net
                    set tie_loads 0
                }
                $iterm connect $tie_net
                incr tie_loads
            }
            if {$is_flop} {
                # The scan input loops from the flop's own output until the chains are stitched
                set loop [odb::dbNet_create $block "${name}_scan_loop"]
                [$inst findITerm QN] connect $loop
                [$inst findITerm SI] connect $loop
                incr flops
            } else {
                $inst setDoNotTouch 1
            }
        }
    }
    incr spare_count $placed
    puts $spare_report [format "%s\t%d\t%d\t%.2f\t%.2f\t%d\t%s" $group $placed $flops \
        [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $matched $clock_net]
    puts "spares: $group, $placed cells ($flops flops) at [format %.1f [expr {double($centre_x) / $dbu}]] [format %.1f [expr {double($centre_y) / $dbu}]] um, by $matched cells"
}
close $spare_report
puts "spares: $spare_count cells"

# Ties are kept from repair once all their inputs hang on them
foreach tie $spare_ties { $tie setDoNotTouch 1 }

# Supply pins of the new cells, which came after the grid's connections
global_connect
