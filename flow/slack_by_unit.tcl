# Setup slack by unit and by path class

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
read_db $::env(REPORT_ODB)
set out $::env(SLACK_REPORT)

# Constraints on the built tree, wires from extraction or from placement
set clocks [expr {[info exists ::env(REPORT_CLOCKS)] ? $::env(REPORT_CLOCKS) : "ideal"}]
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FILE)
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    foreach corner {ss ff} { read_spef -corner $corner $::env(REPORT_SPEF) }
} else {
    estimate_parasitics -placement
}

# Bins of setup slack (ps): every register path loses 250 ps from 1.25 ns to 1.0 ns
set bins {0 100 250}
proc unit_of {name} {
    set head [lindex [split $name ./] 0]
    if {[string match spare_* $head]} { return spares }
    expr {$head eq $name ? "port" : $head}
}

# Count every endpoint by unit
set counts [dict create]
set worst [dict create]
set unread 0
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack]} { incr unread; continue }
    if {$slack > 1e6} continue
    set unit [unit_of $name]
    if {![dict exists $counts $unit]} {
        dict set counts $unit [lrepeat [expr {[llength $bins] + 1}] 0]
        dict set worst $unit [list $slack $name $pin]
    }
    set row [dict get $counts $unit]
    lset row 0 [expr {[lindex $row 0] + 1}]
    for {set i 0} {$i < [llength $bins]} {incr i} {
        if {$slack < [lindex $bins $i]} { lset row [expr {$i + 1}] [expr {[lindex $row [expr {$i + 1}]] + 1}] }
    }
    dict set counts $unit $row
    if {$slack < [lindex [dict get $worst $unit] 0]} { dict set worst $unit [list $slack $name $pin] }
}
if {$unread} { error "slack by unit: $unread endpoints gave no slack" }

set report [open $out w]
puts $report "class\tendpoints\tunder_0\tunder_100\tunder_250\tworst_ps\tworst_endpoint\tworst_startpoint"
set total [lrepeat [expr {[llength $bins] + 1}] 0]
foreach unit [lsort [dict keys $counts]] {
    lassign [dict get $worst $unit] slack name pin
    set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    set start [expr {[llength $path] ? [get_full_name [get_property [lindex $path 0] startpoint]] : "-"}]
    set row [dict get $counts $unit]
    puts $report [format "%s\t%s\t%.1f\t%s\t%s" $unit [join $row \t] $slack $name $start]
    for {set i 0} {$i < [llength $row]} {incr i} { lset total $i [expr {[lindex $total $i] + [lindex $row $i]}] }
}
puts $report [format "all\t%s\t\t\t" [join $total \t]]

# Worst path of each named class
proc class_path {report label from to} {
    set paths [find_timing_paths {*}$from {*}$to -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "slack by unit: class $label has no path" }
    set path [lindex $paths 0]
    puts $report [format "%s\t\t\t\t\t%.1f\t%s\t%s" $label [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
class_path $report "accumulate loop" {} [list -to [get_pins -hierarchical u_array.g_row*.u_mac.sum*/D]]
class_path $report "FP32 adder leading zeros" {} [list -to [get_pins -hierarchical u_flush.g_add*.u_add.leading_zeros*/D]]
class_path $report "gather head to fill addresses" [list -from [get_cells -hierarchical u_gather.queue_head*]] \
    [list -to [get_pins -hierarchical u_fill.*_address*/D]]
class_path $report "fill inputs" [list -from [get_ports {fill_tvalid fill_tdata[*] fill_tlast fill_tuser[*]}]] {}
class_path $report "rulebook inputs" [list -from [get_ports {rb_tvalid rb_tdata[*] rb_tuser[*] rb_tlast}]] {}
class_path $report "grad_tready" [list -from [get_ports grad_tready]] {}
class_path $report "stream outputs" {} [list -to [get_ports {fill_tready rb_tready grad_tvalid grad_tdata[*] grad_tlast}]]
class_path $report "converters" {} [list -to [get_pins -hierarchical u_flush.g_convert*/D]]
class_path $report "bank data into adders" [list -from [get_cells {u_bank_*.u_sram}]] [list -to [get_pins -hierarchical u_flush.g_add*/D]]
class_path $report "SRAM to array" [list -from [get_cells {u_feature_*.u_sram u_gradient_*.u_sram}]] {}
close $report
puts "slack by unit: $out"
