# Functional ECO on a routed database

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
read_db $::env(ECO_START_ODB)
source $flow_dir/modes.tcl
read_spef $::env(ECO_START_SPEF)
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/eco_edits.tcl
source $flow_dir/spares_keep.tcl

set out $::env(OUT_DIR)
set prefix $::env(ECO_PREFIX)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spares are taken within this distance (um, along x plus y) of a new cell's target; farther, the cell
# gets a free site of its own. At 25 um the lanes' result gates went to the spares of the next lane, and
# their shared net carried 100 fF.
set spare_reach [expr {round(8.0 * $dbu)}]

# Hold is repaired to 5 ps here, not the flow's 10. The selective extraction of the repair step reads hold
# a few ps off, and with 10 ps it padded 93 endpoints that the ECO does not touch.
set routed_hold_margin 5

# Timing of the start, on its own parasitics
set start_slacks [mode_slacks]
puts [format "eco: start, setup WNS %.1f ps (func) %.1f ps (shift) at SS, hold WNS %.1f ps (func) %.1f ps (shift) at FF" \
    [lindex $start_slacks 1] [lindex $start_slacks 4] [lindex $start_slacks 2] [lindex $start_slacks 5]]

# Take out the fillers, and keep the free sites beside the spares that stay
remove_fillers
pad_spares $spare_padding_sites
set start_places [cell_places]

# Open an incremental routing session around the edits
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Read the edit list
set edits [read_edits $::env(ECO_EDITS)]
set cells {}
set flops {}
set sinks {}
foreach edit $edits {
    switch [lindex $edit 0] {
        cell { lappend cells $edit }
        flop { lappend flops $edit }
        sink { lappend sinks $edit }
    }
}
puts "eco: [llength $cells] cells, [llength $flops] flops and [llength $sinks] sinks in the edit list"

# Create the new nets
foreach edit $cells {
    foreach net_name [dict values [lindex $edit 3]] { edit_net $net_name $prefix }
}
foreach edit $flops {
    foreach pin {D QN} { edit_net [dict get [lindex $edit 3] $pin] $prefix }
}
foreach edit $sinks {
    foreach net_name [lindex $edit 3] { edit_net $net_name $prefix }
}

# Rewire the sinks to their new cones; the old nets are swept below
set old_sink_nets {}
foreach edit $sinks {
    lassign $edit kind inst_name pin pair
    lassign $pair old_name new_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no sink instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_name} {
        error "eco: $inst_name/$pin is on [[$iterm getNet] getName], not on $old_name"
    }
    connect_pin $iterm [$block findNet $new_name]
    lappend old_sink_nets $old_name
}

# Create the new cells and flops on their nets; the flops get their clock and scan pins below
set new_insts [dict create]
foreach edit [concat $cells $flops] {
    lassign $edit kind name master connections
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
    dict for {pin net_name} $connections {
        if {$kind eq "flop" && $pin eq "clock"} continue
        connect_pin [$inst findITerm $pin] [$block findNet $net_name]
    }
    dict set new_insts $name $inst
}

# Target of each, by its inputs' drivers and its outputs' loads
set relax {}
dict for {name inst} $new_insts {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { lappend outputs [[$iterm getNet] getName] } else { lappend inputs [[$iterm getNet] getName] }
    }
    lappend relax [list $name $inputs $outputs]
}
set targets [target_places $relax 8]

# Place each new cell on a free spare of its function nearby, or at its target for the legalizer
set spare_pool [free_spares]
set spares_used {}
foreach edit $cells {
    lassign $edit kind name master connections
    set inst [dict get $new_insts $name]
    if {![dict exists $targets $name]} { error "eco: $name has no placed neighbour" }
    set target [dict get $targets $name]
    set spare [take_spare [cell_function $master] $target $spare_reach]
    if {$spare ne ""} {
        foreach iterm [$inst getITerms] { touch_net [$iterm getNet] }
        odb::dbInst_destroy $inst
        use_spare $spare $connections
        dict set new_insts $name $spare
        lappend spares_used [list $name [$spare getName]]
        continue
    }
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $spares_used] new cells on spares, [expr {[llength $cells] - [llength $spares_used]}] on free sites"

# New flops: scan flops at their targets, each on the clock leaf of its nearest neighbour of the same clock
# source and in that neighbour's chain right after it
set flop_report {}
foreach edit $flops {
    lassign $edit kind name master connections
    set inst [dict get $new_insts $name]
    set target [dict get $targets $name]
    set root [dict get $connections clock]
    set inserted 0
    foreach neighbour [clock_neighbours $target $root 20] {
        if {[insert_in_chain $inst $neighbour]} { set inserted 1; break }
    }
    if {!$inserted} { error "eco: no chain link near $name" }
    connect_pin [$inst findITerm CLK] [[$neighbour findITerm CLK] getNet]
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
    lappend flop_report [list $name [$neighbour getName] [[[$neighbour findITerm CLK] getNet] getName]]
    puts "eco: flop $name after [$neighbour getName] in its chain, clock [[[$neighbour findITerm CLK] getNet] getName]"
}

# Sweep the gates that the rewired sinks left without loads
puts "eco: [llength [sweep_dead $old_sink_nets]] cells removed with nothing left to drive"

# Legalize the new cells alone: every other cell is locked for the step
set movable [dict create]
dict for {name inst} $new_insts {
    if {![string match spare_* [$inst getName]]} { dict set movable $name 1 }
}
set held [lock_cells $movable]
detailed_placement
unlock_cells $held
check_placement -verbose
dict for {name flag} $movable {
    foreach iterm [[$block findInst $name] getITerms] { touch_net [$iterm getNet] }
}

# Route again what changed: its old wires go, the rest stays
set rerouted 0
dict for {net_name flag} $eco_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Repair setup and hold of both modes on extracted wires, by the tool layer's hook. The cells that stand
# from the start are locked through it, so that its legalization moves only what it adds or sizes.
set movable [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} { dict set movable [$inst getName] 1 }
}
set held [lock_cells $movable]
source $::env(ROUTED_REPAIR_HOOK)
unlock_cells $held
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
puts "eco: $antenna_violations antenna violations"

# Fill the rows again and connect the supplies of the new cells
filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
trace_scan_chains $out/scan_chains.tsv

# Timing on extracted wires, for the reports and the next revision
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
dict for {mode scenes} $mode_scenes {
    lassign $scenes slow fast
    report_checks -path_delay max -scene $slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
        -digits 1 > $out/$mode.setup.rpt
    report_checks -path_delay min -scene $fast -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
        -digits 1 > $out/$mode.hold.rpt
}
set end_slacks [mode_slacks]

# Cells added, moved, resized and removed against the start, fillers left out
set end_places [cell_places]
set added {}
set moved {}
set resized {}
dict for {name place} $end_places {
    if {![dict exists $start_places $name]} { lappend added $name; continue }
    set before [dict get $start_places $name]
    if {[lrange $before 1 3] ne [lrange $place 1 3]} { lappend moved $name }
    if {[lindex $before 0] ne [lindex $place 0]} { lappend resized $name }
}
set gone {}
dict for {name place} $start_places {
    if {![dict exists $end_places $name]} { lappend gone $name }
}

set summary [open $out/eco.summary w]
foreach {figure value} [list \
    cells_added [llength $added] cells_moved [llength $moved] cells_resized [llength $resized] \
    cells_removed [llength $gone] spares_used [llength $spares_used] flops_added [llength $flops] \
    nets_rerouted $rerouted \
    start_setup_wns_func_ps [format %.1f [lindex $start_slacks 1]] start_hold_wns_func_ps [format %.1f [lindex $start_slacks 2]] \
    start_setup_wns_shift_ps [format %.1f [lindex $start_slacks 4]] start_hold_wns_shift_ps [format %.1f [lindex $start_slacks 5]] \
    setup_wns_func_ps [format %.1f [lindex $end_slacks 1]] hold_wns_func_ps [format %.1f [lindex $end_slacks 2]] \
    setup_wns_shift_ps [format %.1f [lindex $end_slacks 4]] hold_wns_shift_ps [format %.1f [lindex $end_slacks 5]]] {
    puts $summary "$figure\t$value"
    puts "eco: $figure $value"
}
close $summary

# Names for the frozen check: the flops added, the cells removed and those moved, and the spares used
set changes [open $out/eco_changes.tsv w]
puts $changes "change\tcell\tdetail"
foreach item $flop_report { puts $changes "flop_added\t[lindex $item 0]\tafter [lindex $item 1] on [lindex $item 2]" }
foreach name $gone { puts $changes "removed\t$name\t[lindex [dict get $start_places $name] 0]" }
foreach name $moved { puts $changes "moved\t$name\t[lrange [dict get $start_places $name] 1 3] to [lrange [dict get $end_places $name] 1 3]" }
foreach name $resized { puts $changes "resized\t$name\t[lindex [dict get $start_places $name] 0] to [lindex [dict get $end_places $name] 0]" }
foreach item $spares_used { puts $changes "spare_used\t[lindex $item 1]\tas [lindex $item 0]" }
foreach name $added { puts $changes "added\t$name\t[lindex [dict get $end_places $name] 0]" }
close $changes
puts "eco: done"
