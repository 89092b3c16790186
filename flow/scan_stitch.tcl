# Scan chains by location

source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order of a set of flops in one column: bands of a few rows, climbing or falling, x alternating band to band
proc serpentine {flops band rising} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {int($y / $band)}]
        if {!$rising} { set row [expr {-$row}] }
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
    return $ordered
}

proc by_x {flops} {
    set keyed {}
    foreach inst $flops { lappend keyed [list [lindex [centre $inst] 0] $inst] }
    set ordered {}
    foreach item [lsort -integer -index 0 $keyed] { lappend ordered [lindex $item 1] }
    return $ordered
}

# One chain: up the west half of its column and down the east half, so both ends lie at the south edge
proc chain_order {flops band} {
    set sorted [by_x $flops]
    set half [expr {[llength $sorted] / 2}]
    concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] $band 1] [serpentine [lrange $sorted $half end] $band 0]
}

# Put each synchronizer stage's own next stage right behind it in the chain, so that no first stage
# drives the scan input of a stranger, and end no chain on a synchronizer stage. The flop moved to the
# tail is neither a stage nor the next stage of the flop before it, which would split their pair.
proc keep_synchronizers {chain} {
    set chain [follow_synchronizers $chain]
    set names [lmap inst $chain { $inst getName }]
    set last [expr {[llength $chain] - 1}]
    set keep $last
    while {$keep >= 0 && ([is_synchronizer [lindex $names $keep]] ||
                          ($keep > 0 && [next_stage [lindex $names [expr {$keep - 1}]]] eq [lindex $names $keep]))} {
        incr keep -1
    }
    if {$keep < 0} { error "scan: a chain holds only synchronizer stages" }
    if {$keep != $last} {
        set inst [lindex $chain $keep]
        set chain [lreplace $chain $keep $keep]
        lappend chain $inst
    }

    # Check the pairs once more, since the tail move can split one
    set names [lmap inst $chain { $inst getName }]
    for {set i 0} {$i < [llength $names] - 1} {incr i} {
        set next [next_stage [lindex $names $i]]
        if {$next ne "" && [lsearch -exact $names $next] >= 0 && [lindex $names [expr {$i + 1}]] ne $next} {
            error "scan: [lindex $names $i] is not followed by its next stage $next"
        }
    }
    return $chain
}

# Flops by clock domain; the timer's names lack the escapes of the database's
set ring_names [dict create]
foreach cell [all_registers -clock ring_clk -cells] { dict set ring_names [string map {\\ {}} [get_full_name $cell]] 1 }
set core_names [dict create]
foreach cell [all_registers -clock core_clk -cells] { dict set core_names [string map {\\ {}} [get_full_name $cell]] 1 }
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $ring_names $name] && [dict exists $core_names $name]} { error "scan: $name is clocked by both clocks" }
    if {[dict exists $ring_names $name]} {
        lappend ring_flops $inst
    } elseif {[dict exists $core_names $name]} {
        lappend core_flops $inst
    } else {
        error "scan: $name is clocked by neither clock"
    }
}
puts "scan: [llength $core_flops] core flops, [llength $ring_flops] ring flops"

# Core chains: columns of equal count across the die, west to east
set band [expr {round($scan_band_height * $dbu)}]
set core_sorted [by_x $core_flops]
set chains {}
set count [llength $core_sorted]
set columns {}
for {set i 0} {$i < $scan_core_chains} {incr i} {
    set first [expr {$i * $count / $scan_core_chains}]
    set last [expr {($i + 1) * $count / $scan_core_chains - 1}]
    lappend columns [lrange $core_sorted $first $last]
}

# Keep each synchronizer stage and its next stage in one column
set column_of [dict create]
for {set i 0} {$i < $scan_core_chains} {incr i} {
    foreach inst [lindex $columns $i] { dict set column_of [$inst getName] $i }
}
for {set i 0} {$i < $scan_core_chains} {incr i} {
    foreach inst [lindex $columns $i] {
        set next [next_stage [$inst getName]]
        if {$next eq "" || ![dict exists $column_of $next] || [dict get $column_of $next] == $i} continue
        set other [dict get $column_of $next]
        set members [lindex $columns $other]
        set at [lsearch -exact [lmap member $members { $member getName }] $next]
        lset columns $other [lreplace $members $at $at]
        lset columns $i [concat [lindex $columns $i] [list [lindex $members $at]]]
        dict set column_of $next $i
    }
}
foreach column $columns { lappend chains [keep_synchronizers [chain_order $column $band]] }
lappend chains [keep_synchronizers [chain_order $ring_flops $band]]

# The scan outputs are tied low through buffers in the netlist: take the buffers and the tie cell out
set tie_nets [dict create]
for {set i 0} {$i < [llength $chains]} {incr i} {
    set port [$block findBTerm "scan_out\[$i\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan: no net on scan_out\[$i\]" }
    foreach iterm [[$port getNet] getITerms] {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {![$iterm isOutputSignal] || ![string match BUF* $master]} {
            error "scan: scan_out\[$i\] is tied through $master [$driver getName], not a buffer"
        }
        dict set tie_nets [[[$driver findITerm A] getNet] getName] 1
        odb::dbInst_destroy $driver
    }
}
foreach name [dict keys $tie_nets] {
    set net [$block findNet $name]
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        puts "scan: tie net $name kept for its $loads other loads"
        continue
    }
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
    puts "scan: removed [llength $ties] tie cell and net $name"
}

# Stitch: scan_in to the head's SI, each QN to the next SI, the tail's QN onto the scan_out net
for {set i 0} {$i < [llength $chains]} {incr i} {
    set chain [lindex $chains $i]
    set input [$block findBTerm "scan_in\[$i\]"]
    set input_net [$input getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$i\]"]
        $input connect $input_net
    }
    set previous $input_net
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
    }

    # Move the tail's loads onto the port's net
    set output_net [[$block findBTerm "scan_out\[$i\]"] getNet]
    set tail_net $previous
    foreach iterm [$tail_net getITerms] {
        $iterm disconnect
        $iterm connect $output_net
    }
    if {[llength [$tail_net getBTerms]] == 0} { odb::dbNet_destroy $tail_net }
    puts "scan: chain $i, [llength $chain] flops, head [[lindex $chain 0] getName], tail [[lindex $chain end] getName]"
}

trace_scan_chains $::env(OUT_DIR)/scan_chains.tsv
