# Metal-only ECO on the spare cells of a routed database

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
read_db $::env(ECO_START_ODB)
source $flow_dir/modes.tcl
read_spef $::env(ECO_START_SPEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/eco_edits.tcl

set out $::env(OUT_DIR)
set prefix $::env(ECO_PREFIX)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    return $inst
}
proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}
proc net_of {inst pin} {
    set net [[pin_of $inst $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: net [$net getName] has no driving cell"
}
proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend nets [[$iterm getNet] getName]
    }
    return [lsort -unique $nets]
}
proc pins_on {inst net} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} { lappend pins [[$iterm getMTerm] getName] }
    }
    return $pins
}
proc one_of {label names} {
    if {[llength $names] != 1} { error "eco: $label matches [llength $names] nets ($names), not one" }
    return [[ord::get_db_block] findNet [lindex $names 0]]
}
proc common_inputs {a b} {
    set nets {}
    foreach name [input_nets $a] { if {$name in [input_nets $b]} { lappend nets $name } }
    return $nets
}

# Every instance with its master and place, fillers included, for the base layers
proc all_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Free spare flops: their data input still hangs on a tie
proc free_spare_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_.+_\d+$} [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set data [[$inst findITerm D] getNet]
        if {$data ne "NULL" && [string match spare_*_tie_net_* [$data getName]]} { lappend flops $inst }
    }
    return $flops
}

# Spares left in each group by type
proc write_spare_list {path} {
    set counts [dict create]
    foreach inst [concat {*}[dict values [free_spares]] [free_spare_flops]] {
        regexp {^spare_(.+)_\d+$} [$inst getName] -> group
        dict lappend counts "$group\t[[$inst getMaster] getName]" [$inst getName]
    }
    set file [open $path w]
    puts $file "group\ttype\tfree\tcells"
    foreach key [lsort [dict keys $counts]] {
        set names [lsort -dictionary [dict get $counts $key]]
        puts $file "$key\t[llength $names]\t[join $names { }]"
    }
    close $file
}

# Timing and places at the start
set start_slacks [mode_slacks]
puts [format "eco: start, setup WNS %.1f ps (func) %.1f ps (shift) at SS, hold WNS %.1f ps (func) %.1f ps (shift) at FF" \
    [lindex $start_slacks 1] [lindex $start_slacks 4] [lindex $start_slacks 2] [lindex $start_slacks 5]]
set start_places [all_places]
write_spare_list $out/spares_before.tsv

# Find the points that the change ties into from the registers around them. The stage_close gate is
# NOR2(reset, not issue_close); the drain counter's top bit takes not issue_close into a NAND2.
set stage_close [inst_of {u_gather.stage_close$_DFF_P_}]
set close_stage_n [net_of $stage_close QN]
set stage_gate [driver_of [net_of $stage_close D]]
set count_top_gate [driver_of [net_of [inst_of {u_gather.drain_count[4]$_DFFE_PP_}] D]]
set count_gate ""
foreach name [input_nets $count_top_gate] {
    set gate [driver_of [$block findNet $name]]
    if {[llength [common_inputs $gate $stage_gate]]} { set count_gate $gate }
}
if {$count_gate eq ""} { error "eco: no gate of the drain counter shares an input with the stage_close gate" }
set issue_close_n [one_of "not issue_close" [common_inputs $count_gate $stage_gate]]
set count_pin [pins_on $count_gate $issue_close_n]

# The active-low reset that both the drain counter and stage_valid take, and stage_valid's next state,
# which is the pair issued in this cycle outside reset
set stage_valid [inst_of {u_gather.stage_valid$_DFF_P_}]
set pair_issued [net_of $stage_valid D]
set reset_n [one_of "not reset" [common_inputs $count_top_gate [driver_of $pair_issued]]]

# The pending close takes issue_close on two pins of one product term: one of them takes the record
set pending_gate [driver_of [net_of [inst_of {u_gather.close_pending$_DFFE_PP_}] D]]
set pending_pins [pins_on $pending_gate [net_of $stage_close D]]
if {[llength $pending_pins] != 2} { error "eco: [$pending_gate getName] takes issue_close on $pending_pins, not two pins" }
set pending_pin [lindex [lsort $pending_pins] end]

# The first cell behind a net that is not a buffer or an inverter
proc source_of {net} {
    while 1 {
        set driver [driver_of $net]
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return $driver }
        set net [net_of $driver A]
    }
}

# The close marker into the array, and the register file's drain start event. The event gate takes the
# reset through the reset tree, and the drain start on its other input.
set in_close_gate [driver_of [net_of [inst_of {u_gather.in_close$_DFF_P_}] D]]
set in_close_pin [pins_on $in_close_gate $close_stage_n]
set event_gate [driver_of [net_of [inst_of {u_regs.drain_start_event$_DFF_P_}] D]]
set drain_start {}
foreach name [input_nets $event_gate] {
    if {[source_of [$block findNet $name]] ne [driver_of $reset_n]} { lappend drain_start $name }
}
set drain_start [one_of "drain start" $drain_start]
set event_pin [pins_on $event_gate $drain_start]
foreach {label pins} [list "drain counter" $count_pin "close marker" $in_close_pin "event" $event_pin] {
    if {[llength $pins] != 1} { error "eco: the $label gate takes its signal on $pins, not one pin" }
}
puts "eco: issue_close_n [$issue_close_n getName], reset_n [$reset_n getName], pair issued [$pair_issued getName],\
 drain start [$drain_start getName]"

# Slack of the marker decode's paths, into the registers that the change reaches and through issue_close
set decode_ends [list [net_of $stage_close D] [net_of [inst_of {u_gather.drain_count[4]$_DFFE_PP_}] D] \
    [net_of [inst_of {u_gather.close_pending$_DFFE_PP_}] D] [net_of [inst_of {u_gather.in_close$_DFF_P_}] D] \
    [net_of [inst_of {u_regs.drain_start_event$_DFF_P_}] D]]
proc report_decode {path ends through} {
    set file [open $path w]
    puts $file "point\tsetup_slack_ps\thold_slack_ps"
    foreach net [concat $ends [list $through]] {
        set setup [get_property [lindex [find_timing_paths -path_delay max -scene ss -through [get_nets [$net getName]]] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_delay min -scene ff -through [get_nets [$net getName]]] 0] slack]
        puts $file [format "%s\t%.1f\t%.1f" [$net getName] $setup $hold]
    }
    set setup [get_property [lindex [find_timing_paths -path_delay max -scene ss -from [get_pins {u_gather.queue_head*/CLK}]] 0] slack]
    puts $file [format "from u_gather.queue_head\t%.1f\t-" $setup]
    close $file
}
report_decode $out/decode_before.rpt $decode_ends $issue_close_n

# Open an incremental routing session around the edits
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Place where a new gate serves best: the mean of the cells on its input and load pins
proc target_of {nets loads} {
    set x 0
    set y 0
    set count 0
    foreach net $nets {
        lassign [centre [driver_of $net]] px py
        incr x $px
        incr y $py
        incr count
    }
    foreach load $loads {
        lassign [centre [lindex $load 0]] px py
        incr x $px
        incr y $py
        incr count
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# The record flop is the free spare flop nearest the close stage, where three of its loads are. It stays on
# its clock leaf and in its chain: only its data input comes off the tie.
set record_flop ""
set best ""
lassign [centre $stage_close] sx sy
foreach flop [free_spare_flops] {
    lassign [centre $flop] fx fy
    set distance [expr {abs($fx - $sx) + abs($fy - $sy)}]
    if {$best eq "" || $distance < $best} { set best $distance; set record_flop $flop }
}
if {$record_flop eq ""} { error "eco: no free spare flop" }
set filled_n [net_of $record_flop QN]
puts [format "eco: run_filled on %s, %.1f um from the close stage" [$record_flop getName] [expr {double($best) / $dbu}]]

# The change, gate by gate: output net, function, inputs, and the pins whose nets it takes over. A gate's
# inputs are nets of the start or outputs of gates above it.
set gates [list \
    filled INV [list A $filled_n] [list [list $pending_gate $pending_pin]] \
    drain_close_n OR2 [list A $issue_close_n B $filled_n] [list [list $count_gate $count_pin]] \
    drain_stage_n OR2 [list A $close_stage_n B $filled_n] [list [list $in_close_gate $in_close_pin]] \
    empty_close NOR2 [list A $close_stage_n B filled] {} \
    filled_kept AND2 [list A filled B $close_stage_n] {} \
    filled_next AO21 [list A1 filled_kept A2 $reset_n B $pair_issued] [list [list $record_flop D]] \
    run_closed AO21 [list A1 empty_close A2 empty_close B $drain_start] [list [list $event_gate $event_pin]]]

set spare_pool [free_spares]
set spares_used {}
set new_nets [dict create]
foreach {name function inputs loads} $gates {
    set net [odb::dbNet_create $block ${prefix}_$name]
    dict set new_nets $name $net
    set connections [dict create]
    set input_list {}
    foreach {pin source} $inputs {
        if {[dict exists $new_nets $source]} { set source [dict get $new_nets $source] }
        dict set connections $pin [$source getName]
        lappend input_list $source
    }
    set target [target_of $input_list $loads]
    set spare [take_spare $function $target [expr {round(300.0 * $dbu)}]]
    if {$spare eq ""} { error "eco: no free $function spare for $name" }
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} { dict set connections [[$iterm getMTerm] getName] [$net getName] }
    }
    use_spare $spare $connections
    foreach load $loads {
        lassign $load inst pin
        connect_pin [pin_of $inst $pin] $net
    }
    lassign [centre $spare] px py
    set distance [expr {double(abs($px - [lindex $target 0]) + abs($py - [lindex $target 1])) / $dbu}]
    lappend spares_used [list $name [$spare getName] [[$spare getMaster] getName] $distance]
    puts [format "eco: %s on %s (%s), %.1f um from its target" $name [$spare getName] [[$spare getMaster] getName] $distance]
}
lappend spares_used [list run_filled [$record_flop getName] [[$record_flop getMaster] getName] [expr {double($best) / $dbu}]]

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
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
puts "eco: $antenna_violations antenna violations"
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
trace_scan_chains $out/scan_chains.tsv
write_spare_list $out/spares_after.tsv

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

report_decode $out/decode_after.rpt $decode_ends $issue_close_n

# Worst setup and hold through each new net, in the functional mode
set paths [open $out/eco_paths.rpt w]
puts $paths "net\tsetup_slack_ps\thold_slack_ps"
proc through_slack {net delay scene} {
    set path [lindex [find_timing_paths -path_delay $delay -scene $scene -through [get_nets [$net getName]]] 0]
    if {$path eq ""} { error "eco: no timed path through [$net getName]" }
    return [get_property $path slack]
}
foreach net [concat [dict values $new_nets] [list $filled_n]] {
    puts $paths [format "%s\t%.1f\t%.1f" [$net getName] [through_slack $net max ss] [through_slack $net min ff]]
}
close $paths
dict for {name net} $new_nets {
    report_checks -path_delay max -scene ss -through [get_nets [$net getName]] -fields {slew cap fanout} -digits 1 >> $out/eco_paths_setup.rpt
    report_checks -path_delay min -scene ff -through [get_nets [$net getName]] -fields {slew cap fanout} -digits 1 >> $out/eco_paths_hold.rpt
}

# Cells added, moved, resized and removed against the start, fillers included
set end_places [all_places]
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
    cells_removed [llength $gone] spares_used [llength $spares_used] nets_rerouted $rerouted \
    antenna_violations $antenna_violations \
    start_setup_wns_func_ps [format %.1f [lindex $start_slacks 1]] start_hold_wns_func_ps [format %.1f [lindex $start_slacks 2]] \
    start_setup_wns_shift_ps [format %.1f [lindex $start_slacks 4]] start_hold_wns_shift_ps [format %.1f [lindex $start_slacks 5]] \
    setup_wns_func_ps [format %.1f [lindex $end_slacks 1]] hold_wns_func_ps [format %.1f [lindex $end_slacks 2]] \
    setup_wns_shift_ps [format %.1f [lindex $end_slacks 4]] hold_wns_shift_ps [format %.1f [lindex $end_slacks 5]]] {
    puts $summary "$figure\t$value"
    puts "eco: $figure $value"
}
close $summary

# The spares taken, and any cell that changed, for the record and the frozen check
set changes [open $out/eco_changes.tsv w]
puts $changes "change\tcell\tdetail"
foreach item $spares_used { puts $changes [format "spare_used\t%s\tas %s (%s), %.1f um from its target" [lindex $item 1] [lindex $item 0] [lindex $item 2] [lindex $item 3]] }
foreach name $added { puts $changes "added\t$name\t[lindex [dict get $end_places $name] 0]" }
foreach name $gone { puts $changes "removed\t$name\t[lindex [dict get $start_places $name] 0]" }
foreach name $moved { puts $changes "moved\t$name\t[lrange [dict get $start_places $name] 1 3] to [lrange [dict get $end_places $name] 1 3]" }
foreach name $resized { puts $changes "resized\t$name\t[lindex [dict get $start_places $name] 0] to [lindex [dict get $end_places $name] 0]" }
close $changes
if {[llength $added] || [llength $moved] || [llength $resized] || [llength $gone]} {
    error "eco: the change is not metal-only: [llength $added] added, [llength $moved] moved, [llength $resized] resized, [llength $gone] removed"
}
puts "eco: done"
