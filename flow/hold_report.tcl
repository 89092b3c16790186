# Hold buffers by endpoint class, and the worst paths of both modes

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
read_db $::env(REPORT_ODB)
set out $::env(OUT_DIR)
set spef $::env(REPORT_SPEF)
set block [ord::get_db_block]

# Both modes on the routed wires
source $flow_dir/modes.tcl
# One read for every scene: read for a named corner, the shift scenes would keep no wires
read_spef $spef

# Ten worst setup paths at SS and hold paths at FF, by start and end, in each mode. Each mode is timed by
# its own scenes: a corner name alone picks the functional scene in both modes.
proc path_table {channel mode kind scene} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -path_delay $delay -scene $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange $ends 0 9] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set start_clock [get_property $path_end startpoint_clock]
        set end_clock [get_property $path_end endpoint_clock]
        set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
        set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
        puts $channel [format "%s\t%s\t%s\t%.1f\t%s\t%s\t%s\t%s" $mode $kind $scene [expr {[get_property $path_end slack] * 1.0}] $start $end $start_clock $end_clock]
    }
}
set paths [open $out/worst_paths.tsv w]
puts $paths "mode\tcheck\tscene\tslack_ps\tstartpoint\tendpoint\tstart_clock\tend_clock"
dict for {mode scenes} $mode_scenes {
    lassign $scenes slow fast
    path_table $paths $mode setup $slow
    path_table $paths $mode hold $fast
}
close $paths

# Classify each hold buffer by the worst hold path through it: the SRAM inputs, the scan links, the ports,
# the crossings between clocks, and the rest
proc is_synchronizer_stage {name} {
    expr {[string match *first_stage* $name] || [string match *sync_out* $name] || [string match *reset_pipe* $name]}
}
set classes [dict create sram 0 scan 0 port 0 crossing 0 other 0 untimed 0]
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
set table [open $out/hold_buffers.tsv w]
puts $table "buffer\tmaster\tclass\tstartpoint\tendpoint"
set buffers 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr buffers
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set pin [get_pins [string map {\[ \\\[ \] \\\]} "[$inst getName]/[[$output getMTerm] getName]"]]
    # A buffer that only a shift path needs has no functional hold path
    set path_ends [find_timing_paths -through $pin -path_delay min -scene ff -group_path_count 1]
    if {![llength $path_ends]} {
        set path_ends [find_timing_paths -through $pin -path_delay min -scene shift_ff -group_path_count 1]
    }
    if {![llength $path_ends]} {
        dict incr classes untimed
        puts $table "[$inst getName]\t[[$inst getMaster] getName]\tuntimed\t-\t-"
        continue
    }
    set path_end [lindex $path_ends 0]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[get_property $start is_port] || [get_property $end is_port]} {
        set class port
    } elseif {[get_property [get_cells -of_objects $end] ref_name] in $macro_masters} {
        set class sram
    } elseif {[is_synchronizer_stage $end_name] || ($start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock])} {
        set class crossing
    } elseif {[get_property $end lib_pin_name] eq "SI"} {
        set class scan
    } else {
        set class other
    }
    dict incr classes $class
    puts $table "[$inst getName]\t[[$inst getMaster] getName]\t$class\t$start_name\t$end_name"
}
close $table
set summary [open $out/hold_classes.rpt w]
puts $summary "class\tbuffers"
dict for {class count} $classes {
    puts $summary "$class\t$count"
    puts "hold buffers: $class $count"
}
puts $summary "all\t$buffers"
close $summary
puts "hold buffers: all $buffers"
