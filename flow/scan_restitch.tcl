# Scan links by clock leaf

# A link whose two flops hang on different leaves of the tree sees their skew with no logic between QN and SI,
# and most of those links missed hold. Each chain keeps its flops, head and tail, and its inner flops are put
# in order leaf by leaf, the leaves in the order that the chain first reaches them.
source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]
set chains_file $::env(OUT_DIR)/scan_chains_placed.tsv
trace_scan_chains $chains_file

# Read the chains back, flops only
set chains [dict create]
set file [open $chains_file]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position name
    if {[string match scan_out* $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan restitch: no instance $name" }
    dict lappend chains $chain $inst
}
close $file

# Count the links between leaves
proc leaf_of {inst} { [[$inst findITerm CLK] getNet] getName }
proc cross_links {chain} {
    set count 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
        if {[leaf_of [lindex $chain $i]] ne [leaf_of [lindex $chain [expr {$i - 1}]]]} { incr count }
    }
    return $count
}

# Buffers left with no load once their scan input is moved
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr ::scan_buffers_removed
        set net $input
    }
}

set scan_buffers_removed 0
set links_before 0
set links_after 0
dict for {chain flops} $chains {
    incr links_before [cross_links $flops]

    # Inner flops grouped by leaf, stable in the old order
    set head [lindex $flops 0]
    set tail [lindex $flops end]
    set rank [dict create]
    set keyed {}
    set index 0
    foreach inst [lrange $flops 1 end-1] {
        set leaf [leaf_of $inst]
        if {![dict exists $rank $leaf]} { dict set rank $leaf $index }
        lappend keyed [list [dict get $rank $leaf] $index $inst]
        incr index
    }
    set inner {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend inner [lindex $item 2] }

    # Each synchronizer stage right ahead of the stage it feeds
    set inner [follow_synchronizers $inner]
    set order [concat [list $head] $inner [list $tail]]
    if {[llength $order] != [llength $flops]} { error "scan restitch: chain $chain lost flops" }

    # Reconnect each scan input after the head to its new predecessor's QN
    for {set i 1} {$i < [llength $order]} {incr i} {
        set si [[lindex $order $i] findITerm SI]
        set old [$si getNet]
        set new [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
        if {$old eq $new} continue
        $si disconnect
        $si connect $new
        remove_unloaded $old
    }
    incr links_after [cross_links $order]
}
puts "scan restitch: links between leaves $links_before before, $links_after after, $scan_buffers_removed buffers removed"

# The chains must still trace from scan_in to scan_out
trace_scan_chains $::env(OUT_DIR)/scan_chains_restitched.tsv
