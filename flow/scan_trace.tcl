# Scan chain record

# Synchronizer stages, and the stage that each one feeds, by name
proc is_synchronizer {name} {
    expr {[string match *first_stage* $name] || [string match u_*reset_sync*reset_pipe* $name]}
}
proc next_stage {name} {
    if {[string match *first_stage* $name]} { return [string map {first_stage sync_out} $name] }
    if {[regexp {^(u_\w*reset_sync\.reset_pipe\\?\[)(\d+)(\\?\].*)$} $name -> head index tail]} {
        return "$head[expr {$index + 1}]$tail"
    }
    return ""
}

# Move each synchronizer stage's next stage right behind it in a list of flops
proc follow_synchronizers {chain} {
    set names [lmap inst $chain { $inst getName }]
    for {set i 0} {$i < [llength $chain]} {incr i} {
        set next [next_stage [lindex $names $i]]
        set at [lsearch -exact $names $next]
        if {$next eq "" || $at < 0 || $at == $i + 1} continue
        set inst [lindex $chain $at]
        set chain [lreplace $chain $at $at]
        set names [lreplace $names $at $at]
        if {$at < $i} { incr i -1 }
        set chain [linsert $chain [expr {$i + 1}] $inst]
        set names [linsert $names [expr {$i + 1}] $next]
    }
    return $chain
}

# Scan inputs reached from a net through buffers and inverters: {SI-iterm-or-port inversions} pairs
proc scan_targets {net port_name} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port_name} { lappend found [list port $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list $iterm $inversions]
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                set step [string match INV* $master]
                lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + $step}]]
            }
        }
    }
    return $found
}

# Follow each chain from scan_in to scan_out and write the flops in shift order, with the inversions
# from the scan input port to each flop's SI (the last row of a chain gives those to scan_out)
proc trace_scan_chains {path} {
    set block [ord::get_db_block]
    set out [open $path w]
    puts $out "chain\tposition\tinstance\tinversions"
    set chain 0
    set total 0
    while {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
        set port_name "scan_out\[$chain\]"
        set net [$input getNet]
        if {$net eq "NULL"} { error "scan trace: scan_in\[$chain\] drives nothing" }
        set inversions 0
        set position 0
        set seen [dict create]
        while 1 {
            set targets [scan_targets $net $port_name]
            if {[llength $targets] != 1} {
                error "scan trace: chain $chain position $position reaches [llength $targets] scan inputs or ports"
            }
            lassign [lindex $targets 0] target steps
            incr inversions $steps
            if {$target eq "port"} {
                puts $out "$chain\t$position\t$port_name\t$inversions"
                break
            }
            set inst [$target getInst]
            if {[dict exists $seen [$inst getName]]} { error "scan trace: chain $chain loops at [$inst getName]" }
            dict set seen [$inst getName] 1
            puts $out "$chain\t$position\t[$inst getName]\t$inversions"
            incr inversions
            incr position
            set net [[$inst findITerm QN] getNet]
        }
        puts "scan trace: chain $chain, $position flops, $inversions inversions from scan_in to scan_out"
        incr total $position
        incr chain
    }
    close $out
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    if {$total != $flops} { error "scan trace: the chains hold $total of $flops scan flops" }
    puts "scan trace: $chain chains, $total flops, written to [file tail $path]"
}
