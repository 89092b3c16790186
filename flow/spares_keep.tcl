# ECO spare cells: padding and free sites

# Spares by group, ties left out
proc spare_cells {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_(.+)_\d+$} $name -> group] || [string match *_tie_* $name]} continue
        dict lappend groups $group $inst
    }
    return $groups
}

# Keep free sites beside every spare in this stage's legalizations
proc pad_spares {sites} {
    set names {}
    dict for {group insts} [spare_cells] { foreach inst $insts { lappend names [$inst getName] } }
    if {![llength $names]} { error "spares: none in the database" }
    set_placement_padding -instances $names -left $sites -right $sites
    puts "spares: [llength $names] cells padded by $sites sites each side"
}

# Free sites in the box around each group, fillers counted as free since an ECO removes them
proc report_spare_sites {path margin_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($margin_um * $dbu)}]
    set out [open $path w]
    puts $out "group\tcells\tx0_um\ty0_um\tx1_um\ty1_um\tsites\tfree_sites"
    dict for {group insts} [spare_cells] {
        set x0 1e12
        set y0 1e12
        set x1 -1e12
        set y1 -1e12
        foreach inst $insts {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin] - $margin)}]
            set y0 [expr {min($y0, [$box yMin] - $margin)}]
            set x1 [expr {max($x1, [$box xMax] + $margin)}]
            set y1 [expr {max($y1, [$box yMax] + $margin)}]
        }

        # Sites of the rows inside the box
        set sites 0
        set site_width 0
        set row_height 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
            set site [$row getSite]
            set site_width [$site getWidth]
            set row_height [$site getHeight]
            set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
            if {$overlap > 0} { incr sites [expr {$overlap / $site_width}] }
        }
        if {$sites == 0} { error "spares: no rows around group $group" }

        # Sites taken by cells other than fillers
        set taken 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
            set box [$inst getBBox]
            set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
            if {$width <= 0} continue
            set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
            if {$height < $row_height} continue
            incr taken [expr {($width / $site_width) * ($height / $row_height)}]
        }
        set free [expr {$sites - $taken}]
        puts $out [format "%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%d" $group [llength $insts] \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $sites $free]
        puts "spares: $group, [llength $insts] cells, $free of $sites sites free around them"
    }
    close $out
}
