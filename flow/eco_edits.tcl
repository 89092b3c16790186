# ECO edits on a routed database

source [file join [file dirname [info script]] scan_trace.tcl]

# Nets whose pins change, for the router
set eco_nets [dict create]
proc touch_net {net} {
    if {$net ne "NULL"} { dict set ::eco_nets [$net getName] 1 }
}

proc connect_pin {iterm net} {
    touch_net [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch_net $net
}

# Read the edit list: one row a cell, flop or sink, with its pins as pin=net
proc read_edits {path} {
    set edits {}
    set file [open $path]
    gets $file header
    if {$header ne "kind\tname\tmaster\tconnections"} { error "eco: $path has no edit list header" }
    while {[gets $file line] >= 0} {
        lassign [split $line \t] kind name master pins
        if {$kind ni {cell flop sink}} { error "eco: cannot parse line of $path: $line" }
        set connections [dict create]
        foreach pair [split $pins " "] {
            if {![regexp {^([^=]+)=(.+)$} $pair -> pin net]} { error "eco: cannot parse $pair in $path" }
            dict set connections $pin $net
        }
        lappend edits [list $kind $name $master $connections]
    }
    close $file
    return $edits
}

# A net of the database, made when the edit list names a new one
proc edit_net {name prefix} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {![string match ${prefix}_* $name]} { error "eco: net $name is neither in the database nor new" }
    return [odb::dbNet_create $block $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Where the signal of a net comes from
proc net_driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

# Target of each new cell: the mean of its inputs' drivers and its outputs' loads, among old cells and
# the targets of other new cells, settled over a few passes
proc target_places {cells passes} {
    set block [ord::get_db_block]
    set targets [dict create]
    set new_names [dict create]
    foreach cell $cells { dict set new_names [lindex $cell 0] 1 }
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach cell $cells {
            lassign $cell name inputs outputs
            set x 0
            set y 0
            set count 0
            foreach net_name $inputs {
                set net [$block findNet $net_name]
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
                }
                if {[dict exists $new_names $driver]} {
                    if {![dict exists $targets $driver]} continue
                    set place [dict get $targets $driver]
                } else {
                    set place [net_driver_place $net]
                }
                if {$place eq ""} continue
                incr x [lindex $place 0]
                incr y [lindex $place 1]
                incr count
            }
            foreach net_name $outputs {
                set net [$block findNet $net_name]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [[$iterm getInst] getName]
                    if {[dict exists $new_names $load]} {
                        if {![dict exists $targets $load]} continue
                        set place [dict get $targets $load]
                    } else {
                        set place [centre [$iterm getInst]]
                    }
                    incr x [lindex $place 0]
                    incr y [lindex $place 1]
                    incr count
                }
            }
            if {$count} { dict set targets $name [list [expr {$x / $count}] [expr {$y / $count}]] }
        }
    }
    return $targets
}

# Spares by function, such as NAND2 or AO331, that still stand unused with their inputs tied
proc cell_function {master_name} {
    if {[regexp {^([A-Z]+[0-9]*?)x[0-9p]+_} $master_name -> function]} { return $function }
    return $master_name
}
proc free_spares {} {
    set spares [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_.+_\d+$} $name] || [string match *_tie_* $name]} continue
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || ![$inst isDoNotTouch]} continue
        dict lappend spares [cell_function $master] $inst
    }
    return $spares
}

# The nearest free spare of a function within reach, taken from the pool
proc take_spare {function place reach} {
    if {![dict exists $::spare_pool $function]} { return "" }
    set best ""
    set best_distance $reach
    foreach inst [dict get $::spare_pool $function] {
        lassign [centre $inst] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$distance <= $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        set left [lsearch -all -inline -not -exact [dict get $::spare_pool $function] $best]
        dict set ::spare_pool $function $left
    }
    return $best
}

# Wire a spare as a new cell: its tie inputs come off, and repair may size it from now on
proc use_spare {spare connections} {
    foreach pin [dict keys $connections] {
        if {[$spare findITerm $pin] eq "NULL"} { error "eco: spare [$spare getName] has no pin $pin" }
    }
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        touch_net [$iterm getNet]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    dict for {pin net_name} $connections { connect_pin [$spare findITerm $pin] [[ord::get_db_block] findNet $net_name] }
}

# The clock source behind a clock net, through the tree's buffers and inverters: port:NAME or cell:NAME
proc clock_root {net} {
    set start [$net getName]
    if {[dict exists $::clock_roots $start]} { return [dict get $::clock_roots $start] }
    set root ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { set root "port:[[lindex [$net getBTerms] 0] getName]"; break }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {![regexp {^(BUF|INV|CLKBUF|HB)} [[$driver getMaster] getName]]} { set root "cell:[$driver getName]"; break }
        set net [[$driver findITerm A] getNet]
    }
    dict set ::clock_roots $start $root
    return $root
}
set clock_roots [dict create]

# Scan flops on leaves of the given clock source, nearest first, synchronizer stages left out
proc clock_neighbours {place root count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [is_synchronizer [$inst getName]]} continue
        lassign [centre $inst] x y
        lappend found [list [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}] $inst]
    }
    set neighbours {}
    foreach item [lsort -integer -index 0 $found] {
        set inst [lindex $item 1]
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [clock_root $clock] ne $root} continue
        lappend neighbours $inst
        if {[llength $neighbours] == $count} break
    }
    if {![llength $neighbours]} { error "eco: no scan flop on a leaf of $root" }
    return $neighbours
}

# Put a new flop into the chain right after a neighbour: it takes the neighbour's output as its scan
# input, and the scan input that followed the neighbour follows it. A neighbour whose link runs through
# buffers, or that ends its chain, is passed over (returns 0).
proc insert_in_chain {flop neighbour} {
    set link [[$neighbour findITerm QN] getNet]
    set next ""
    foreach iterm [$link getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            set next $iterm
            break
        }
    }
    if {$next eq ""} { return 0 }
    connect_pin $next [[$flop findITerm QN] getNet]
    connect_pin [$flop findITerm SI] $link
    connect_pin [$flop findITerm SE] [[$neighbour findITerm SE] getNet]
    return 1
}

# Remove the cells that drive nothing any more, back through their inputs. Registers, macros, clock
# gates, spares and cells under dont_touch stay.
proc sweep_dead {nets} {
    set block [ord::get_db_block]
    set removed {}
    set pending $nets
    while {[llength $pending]} {
        set pending [lassign $pending name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq ""} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [$driver isDoNotTouch] || [regexp {^(SDF|DFF|ICG)} [$master getName]] ||
            [string match spare_* [$driver getName]]} continue
        set inputs {}
        set outputs {}
        set busy 0
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                lappend outputs $pin_net
                foreach other [$pin_net getITerms] { if {[$other isInputSignal]} { set busy 1 } }
                if {[llength [$pin_net getBTerms]]} { set busy 1 }
            } else {
                lappend inputs [$pin_net getName]
            }
        }
        if {$busy} continue
        lappend removed [$driver getName]
        foreach input $inputs { touch_net [$block findNet $input] }
        odb::dbInst_destroy $driver
        foreach output $outputs {
            dict unset ::eco_nets [$output getName]
            odb::dbNet_destroy $output
        }
        lappend pending {*}$inputs
    }
    return $removed
}

# Cells with their masters and places, fillers left out
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Hold every cell in its place but those named, and give each its status back afterwards
proc lock_cells {movable} {
    set held [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movable [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status ne "PLACED"} continue
        dict set held [$inst getName] $status
        $inst setPlacementStatus LOCKED
    }
    return $held
}
proc unlock_cells {held} {
    set block [ord::get_db_block]
    dict for {name status} $held {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus $status }
    }
}

# Timing of both modes: setup at SS, hold at FF, by the scenes of modes.tcl
proc mode_slacks {} {
    set slacks {}
    dict for {mode scenes} $::mode_scenes {
        lassign $scenes slow fast
        lappend slacks $mode [worst_slack -max -scene $slow] [worst_slack -min -scene $fast]
    }
    return $slacks
}
