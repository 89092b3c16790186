# Stand-alone hand-off constraints

set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set out $::env(HANDOFF_SDC_OUT)

# Load the revision at this corner alone, as sign-off times each corner in a session of its own
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(HANDOFF_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(TOP)
read_spef $::env(HANDOFF_SPEF)

namespace eval handoff {
    variable calls {}
    variable reading 0
    variable depth 0
    variable sdc_commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_clock_groups set_propagated_clock set_clock_gating_check set_case_analysis set_timing_derate
        set_driving_cell set_drive set_input_transition set_load set_port_fanout_number set_fanout_load
        set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
        set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_max_time_borrow
        group_path set_sense set_ideal_network set_ideal_latency set_ideal_transition set_data_check
        set_logic_zero set_logic_one set_logic_dc set_min_pulse_width set_resistance set_operating_conditions
        set_wire_load_model set_wire_load_mode set_wire_load_selection_group set_max_area set_voltage
        set_units current_design
    }
    # Swig handles of the timer's objects, by type
    variable handle {^_[0-9a-f]+_p_(Port|Pin|Instance|Net|Clock|LibertyCell)$}
}

# Record every constraint that the source file sets, with the line it came from, then set it. The timer reads
# the command of every frame as a list to find the SDC line, so no frame here may hold {*}.
proc handoff::record {command arguments} {
    variable calls
    variable reading
    variable depth
    if {$reading && $depth == 0} { lappend calls [list $::sta::include_line $command $arguments] }
    incr depth
    set code [catch {uplevel 1 [linsert $arguments 0 ::handoff::tool_$command]} result options]
    if {!$code && $command eq "set_case_analysis" && $reading && $depth == 1} { open_gates [lindex $calls end] }
    incr depth -1
    return -options $options $result
}

# List the clock gates whose CLK to GCLK arc a case value disables
proc handoff::closed_gates {} {
    variable gate_names
    tee -quiet -variable report {report_disabled_edges}
    set closed {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+) CLK GCLK } $line -> instance] && [dict exists $gate_names $instance]} { dict set closed $instance 1 }
    }
    return [dict keys $closed]
}

# Move a case value of scan_en that closes the clock gates to the flip-flops' scan enables. With SE held at 1
# the timer disables the gate's rising CLK to GCLK arc, the one without a when condition, and the registers
# behind the gate are never clocked. It is moved while the source is read, so that the source's own port budgets
# count from the clock arrival at every register, as in the file written here.
proc handoff::open_gates {call} {
    variable gate_names
    variable scan_case
    set closed [closed_gates]
    if {![llength $closed]} return
    lassign $call line command arguments
    set scan_enable [get_ports scan_en]
    if {[llength $arguments] != 2 || [lsearch -exact [lindex $arguments 1] $scan_enable] < 0} {
        error "handoff sdc: set_case_analysis $arguments at line $line closes clock gates, such as [lindex $closed 0], and is not on scan_en"
    }

    # Sort scan_en's loads into flip-flop scan enables and clock gate SE pins, and allow nothing else
    set flops {}
    foreach cell [all_registers -edge_triggered -cells] { dict set flops [get_full_name $cell] 1 }
    set enables {}
    set gates {}
    set others {}
    foreach pin [get_fanout -from $scan_enable -endpoints_only -trace_arcs all] {
        set instance [get_full_name [get_cells -of_objects $pin]]
        set pin_name [get_property $pin lib_pin_name]
        if {[dict exists $gate_names $instance] && $pin_name eq "SE"} {
            dict set gates $instance 1
        } elseif {[dict exists $flops $instance] && $pin_name eq "SE"} {
            lappend enables $pin
        } else {
            lappend others [get_full_name $pin]
        }
    }
    if {[llength $others]} { error "handoff sdc: scan_en reaches [llength $others] pins that are no scan enable, such as [lrange $others 0 2]" }
    if {![llength $enables]} { error "handoff sdc: scan_en reaches no flip-flop" }
    foreach gate $closed {
        if {![dict exists $gates $gate]} { error "handoff sdc: clock gate $gate is closed by a case value that scan_en does not carry" }
    }

    set value [lindex $arguments 0]
    unset_case_analysis $scan_enable
    tool_set_case_analysis $value $enables
    set closed [closed_gates]
    if {[llength $closed]} { error "handoff sdc: clock gates such as [lindex $closed 0] stay closed with scan_en's case value moved" }
    set scan_case [dict create call $call value $value enables $enables gates [dict size $gates]]
    puts "handoff sdc: scan_en's case value $value moved from [dict size $gates] clock gates to [llength $enables] flip-flop scan enables"
}

foreach command $handoff::sdc_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::handoff::tool_$command
    proc ::$command args "::handoff::record $command \$args"
}

# Read the project's constraints with the built tree, as the routed reports and sign-off do
set handoff::gate_names {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] { dict set handoff::gate_names [get_full_name $gate] 1 }
set handoff::scan_case {}
set ::clock_tree_built 1
set handoff::reading 1
read_sdc $source_sdc
set handoff::reading 0
set_propagated_clock [all_clocks]

# Name an object for a fresh session. Brackets in instance names are escaped, a port's or a macro pin's bus index is not.
proc handoff::escape {name} { string map {[ \\[ ] \\]} $name }

proc handoff::object_name {type object} {
    switch $type {
        Port - Clock { return [get_name $object] }
        LibertyCell { return [get_full_name $object] }
        Instance - Net { return [escape [get_full_name $object]] }
        Pin {
            set name [get_full_name $object]
            set cut [string last / $name]
            return "[escape [string range $name 0 $cut-1]]/[string range $name $cut+1 end]"
        }
    }
}

proc handoff::query {type} {
    dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks LibertyCell get_lib_cells} $type
}

# Write an argument: an object list becomes one query with literal names, anything else stays as written
proc handoff::format_argument {argument} {
    variable handle
    if {[llength $argument] > 0 && [string index $argument 0] eq "_"} {
        set types {}
        set names {}
        foreach object $argument {
            if {![regexp $handle $object -> type]} { error "handoff sdc: cannot name the object $object" }
            dict set types $type 1
            set name [object_name $type $object]
            if {[regexp {[*?{}\\ ]} [string map {\\[ {} \\] {}} $name]]} { error "handoff sdc: the name $name would be read as a pattern" }
            lappend names $name
        }
        if {[dict size $types] != 1} { error "handoff sdc: one argument mixes [dict keys $types]" }
        set names [lsort -dictionary -unique $names]
        set text [join $names " "]
        if {[string length $text] <= 60} { return "\[[query $type] {$text}\]" }
        set lines {}
        set line ""
        foreach name $names {
            if {$line ne "" && [string length "$line $name"] > 100} { lappend lines "    $line"; set line "" }
            set line [string trimleft "$line $name"]
        }
        lappend lines "    $line"
        return "\[[query $type] {\n[join $lines \n]\n}\]"
    }
    if {[regexp {^[-+.\w]+$} $argument]} { return $argument }
    return [list $argument]
}

# Report the arrival of the clock's rising edge at a reference pin: {early late}
proc handoff::arrival {clock pin} {
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "handoff sdc: no rising arrival of $clock at [get_full_name $pin] in: $report"
    }
    list $early $late
}

# Split a port delay into its options, clock, reference pin, delay and ports
proc handoff::port_delay {command arguments} {
    set options {}
    set positional {}
    set clock ""
    set reference ""
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock { set clock [lindex $arguments [incr index]] }
            -reference_pin { set reference [lindex $arguments [incr index]] }
            -max - -min - -rise - -fall - -add_delay { lappend options $word }
            -clock_fall - -level_sensitive - -network_latency_included - -source_latency_included {
                error "handoff sdc: $command $word is not resolved to numbers"
            }
            default { lappend positional $word }
        }
    }
    if {[llength $positional] != 2} { error "handoff sdc: cannot read $command $arguments" }
    if {[string index $clock 0] eq "_"} { set clock [get_name $clock] }
    list $options $clock $reference {*}$positional
}

# Time the reference registers
set handoff::references {}
foreach call $handoff::calls {
    lassign $call line command arguments
    if {$command in {set_input_delay set_output_delay}} {
        lassign [handoff::port_delay $command $arguments] options clock reference
        if {$reference ne "" && ![dict exists $handoff::references $reference]} {
            dict set handoff::references $reference [list $clock {*}[handoff::arrival $clock $reference]]
        }
    }
}

# Resolve a port delay to numbers: -max takes the late arrival at the reference register, -min the early one
proc handoff::resolve_port_delay {command arguments} {
    variable references
    lassign [port_delay $command $arguments] options clock reference delay ports
    set sides [lmap side {-max -min} { if {$side in $options} { set side } else continue }]
    if {![llength $sides]} { set sides {-max -min} }
    set others [lmap option $options { if {$option in {-max -min}} continue else { set option } }]
    set lines {}
    foreach side $sides {
        set offset 0.0
        if {$reference ne ""} {
            lassign [dict get $references $reference] reference_clock early late
            set offset [expr {$side eq "-max" ? $late : $early}]
        }
        set value [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
        lappend lines [join [list $command -clock $clock $side [format %.3f $value] {*}$others [format_argument $ports]]]
    }
    return $lines
}

# Write scan_en's case value on the flip-flops' scan enables, and time scan_en with the scan inputs' delays
set closed [handoff::closed_gates]
if {[llength $closed]} { error "handoff sdc: clock gates such as [lindex $closed 0] are closed by the constraints" }
puts "handoff sdc: [dict size $handoff::gate_names] clock gates, none closed by a case value"
set scan_case_call ""
set scan_case_lines {}
if {[dict size $handoff::scan_case]} {
    set scan_case_call [dict get $handoff::scan_case call]
    set scan_enable [get_ports scan_en]
    set scan_input [get_ports {scan_in[0]}]
    set scan_delay_lines {}
    foreach call $handoff::calls {
        lassign $call line command arguments
        if {$command ne "set_input_delay"} continue
        if {[lsearch -exact [lindex $arguments end] $scan_enable] >= 0} {
            error "handoff sdc: $source_sdc holds scan_en at a constant and gives it an input delay at line $line"
        }
        if {[lsearch -exact [lindex $arguments end] $scan_input] >= 0} {
            lappend scan_delay_lines {*}[handoff::resolve_port_delay set_input_delay [lreplace $arguments end end $scan_enable]]
        }
    }
    foreach side {-max -min} {
        if {[lsearch -glob $scan_delay_lines "* $side *"] < 0} { error "handoff sdc: scan_in\[0\] has no $side input delay to give scan_en" }
    }

    set case_ports [lindex $scan_case_call 2 1]
    set ports_left [lmap port $case_ports { if {$port eq $scan_enable} continue; set port }]
    set value [dict get $handoff::scan_case value]
    if {[llength $ports_left]} { lappend scan_case_lines "set_case_analysis $value [handoff::format_argument $ports_left]" }
    lappend scan_case_lines \
        "# The case value of scan_en is set on the flip-flops' scan enables and not on the port. A constant on a clock" \
        "# gate's SE pin makes the timer disable the gate's CLK to GCLK arc, which leaves the registers behind the gate" \
        "# unclocked. The gates' SE pins are timed from scan_en instead, with the scan inputs' delays." \
        "set_case_analysis $value [handoff::format_argument [dict get $handoff::scan_case enables]]" \
        {*}$scan_delay_lines
}

# Split the source into commands, each with the comment blocks above it. A block or a command that follows
# a blank line is marked, so that the generated file keeps the source's spacing.
set stream [open $source_sdc]
set source_lines [split [read $stream] \n]
close $stream
set commands {}
set comments {}
set block {}
set gap 0
set text ""
set number 0
foreach source_line $source_lines {
    incr number
    if {$text eq ""} {
        if {[string trim $source_line] eq ""} {
            if {[llength $block]} { lappend comments $block; set block {} }
            set gap 1
            continue
        }
        if {[string index [string trimleft $source_line] 0] eq "#"} {
            if {$number == 1} continue
            if {![llength $block]} { set block [list $gap]; set gap 0 }
            lappend block $source_line
            continue
        }
        if {[llength $block]} { lappend comments $block; set block {} }
        set start $number
        set command_gap $gap
        set gap 0
    }
    append text $source_line \n
    if {[string index $source_line end] ne "\\" && [info complete $text]} {
        regexp {^\s*(\S+)} $text -> verb
        lappend commands [list $start $number $verb $command_gap $comments]
        set comments {}
        set text ""
    }
}

# Write the lines of each source command. A comment block above a dropped proc or source goes with it,
# except a short label, which heads what follows.
set body {}
set pending {}
set pending_gap 0
set last_clock_line 0
foreach call $handoff::calls { if {[lindex $call 1] eq "create_clock"} { set last_clock_line [lindex $call 0] } }
set clocks_done 0
set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach entry $commands {
    lassign $entry start end verb command_gap blocks
    set emitted {}
    foreach call $handoff::calls {
        lassign $call line command arguments
        if {$line < $start || $line > $end} continue
        if {$call eq $scan_case_call} {
            lappend emitted {*}$scan_case_lines
        } elseif {$command in {set_input_delay set_output_delay}} {
            lappend emitted {*}[handoff::resolve_port_delay $command $arguments]
        } else {
            lappend emitted [join [concat $command [lmap argument $arguments { handoff::format_argument $argument }]]]
        }
        if {$line == $last_clock_line} { set clocks_done 1 }
    }
    if {$verb in {proc source}} {
        foreach comment $blocks {
            set words [regexp -all -inline {\S+} [lindex $comment 1]]
            if {[llength $comment] == 2 && [llength $words] <= 6 && [string index [lindex $comment 1] end] ne "."} {
                lappend pending $comment
            }
        }
        if {$command_gap} { set pending_gap 1 }
        continue
    }
    lappend pending {*}$blocks
    if {$command_gap} { set pending_gap 1 }
    if {![llength $emitted]} continue
    foreach comment $pending {
        if {[lindex $comment 0] && [llength $body]} { lappend body "" }
        lappend body {*}[lrange $comment 1 end]
    }
    if {![llength $pending] && $pending_gap && [llength $body]} { lappend body "" }
    set pending {}
    set pending_gap 0
    lappend body {*}$emitted
    if {$clocks_done == 1} {
        lappend body "# Clocks are propagated: the port delays below count from the routed tree"
        lappend body "set_propagated_clock \[get_clocks {[lsort $clock_names]}\]"
        set clocks_done 2
    }
}
if {$clocks_done != 2} { error "handoff sdc: $source_sdc creates no clock" }

# Check that every recorded call landed on a command of the source
set placed 0
foreach call $handoff::calls {
    set line [lindex $call 0]
    foreach entry $commands { if {$line >= [lindex $entry 0] && $line <= [lindex $entry 1]} { incr placed; break } }
}
if {$placed != [llength $handoff::calls]} { error "handoff sdc: [expr {[llength $handoff::calls] - $placed}] constraints came from no line of $source_sdc" }

# Write the header, naming the revision, the source and the reference registers
set title [string trimleft [lindex $source_lines 0] "# "]
set header [list "# $title, $corner corner" \
    "# Generated by make handoff with flow/handoff_sdc.tcl from $source_sdc (sha256 $::env(HANDOFF_SOURCE_SHA))," \
    "# revision $::env(HANDOFF_NAME) (routed netlist $::env(HANDOFF_NETLIST_NAME), sha256 $::env(HANDOFF_NETLIST_SHA)). Do not edit:" \
    "# change the constraints file and build the hand-off again." \
    "#" \
    "# The port budgets count from the mean clock arrival at the registers. Sign-off's at_mean_arrival takes it" \
    "# at the register below, whose clock arrival the timer adds to each delay given with it as -reference_pin." \
    "# Here that arrival is written into the numbers: every -max input delay is the budget plus the late arrival," \
    "# every -min input delay the budget plus the early one, and an output delay the budget minus the same arrival." \
    "# The arrivals are those of this file's session: the routed netlist of the revision with the parasitics" \
    "# extracted from its routed database at $corner ($::env(HANDOFF_SPEF_NAME)), $corner cells and the SRAMs' typical views," \
    "# the clocks propagated, and the drive, load and derates below. They hold at $corner only, so time each corner" \
    "# with its own file." \
    "#"]
dict for {pin times} $handoff::references {
    lassign $times clock early late
    lappend header [format "#   %-9s %s, early %.3f ps, late %.3f ps" $clock [handoff::object_name Pin $pin] $early $late]
    puts [format "handoff sdc: %s at %s, %s early %.3f ps, late %.3f ps" $clock $corner [get_full_name $pin] $early $late]
}
if {![dict size $handoff::references]} { error "handoff sdc: no port delay of $source_sdc has a reference register" }

set stream [open $out.new w]
puts $stream [join [concat $header [list ""] $body] \n]
close $stream
file rename -force $out.new $out
puts "handoff sdc: [llength $handoff::calls] constraints of $source_sdc written to $out"
