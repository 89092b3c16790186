# Outline from the synthesized area

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc unit_of {name} {
    set head [lindex [split $name .] 0]
    expr {$head eq $name ? "top" : $head}
}

# Sum cell area by unit, each flop priced as its scan twin
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    set unit [unit_of [$inst getName]]
    if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    incr cell_count
}

# Area of the units that live in each region
foreach region {strip north west east} {
    set ${region}_area 0.0
    foreach unit [set ${region}_units] {
        if {![dict exists $unit_area $unit]} { error "outline: unit $unit of the $region region has no cells" }
        set ${region}_area [expr {[set ${region}_area] + [dict get $unit_area $unit]}]
    }
}

# Macro sizes from their masters
set tile_master [[$block findInst u_feature_0.u_sram] getMaster]
set pairlist_master [[$block findInst u_pairlist_0.u_sram] getMaster]
set bank_master [[$block findInst u_bank_0.u_sram] getMaster]
foreach kind {tile pairlist bank} {
    set master [set ${kind}_master]
    set ${kind}_width [expr {double([$master getWidth]) / $dbu}]
    set ${kind}_height [expr {double([$master getHeight]) / $dbu}]
}

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# Estimate taps: the tap cell places one every two tap distances along a row, staggered row to row,
# plus an end tap at each end of a row piece, about two pieces a row
set tap_master_object [$db findMaster $tap_master]
set tap_area_each [master_area $tap_master_object]
set row_height 0.27
set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization_target}]
    set core_height [expr {sqrt($core_area / $aspect_ratio)}]
    set core_width [expr {$core_height * $aspect_ratio}]
    set rows [expr {int($core_height / $row_height)}]
    set tap_area [expr {$rows * ($core_width / (2 * $tap_distance) + 4) * $tap_area_each}]
}

# Round the core to the macro grid: the height to the nearest step, so that the start stays closest to its
# target, and the width up
set core_height [expr {round($core_height / $macro_grid_y) * $macro_grid_y}]
set core_width [snap_up [expr {$core_height * $aspect_ratio}] $macro_grid_x]

# Keep the core of an earlier outline where the settings give one
if {[info exists fixed_core_size]} {
    lassign $fixed_core_size core_width core_height
    puts "outline: core kept at $core_width x $core_height um"
}

# Room that a region needs to hold cells at its target, with its share of the taps
set tap_density [expr {$tap_area / ($core_width * $core_height)}]
proc room {area target} { expr {$area / ($target - $::tap_density)} }

# Array strip: the array at its own target, with the register file and ring in a band across its top
set strip_width [expr {([room $strip_area $strip_utilization_target] + [room $north_area $strip_utilization_target]) / $core_height}]

# Hold buffers in front of each SRAM pin edge, at the core target
set hold_buffer_area [master_area [$db findMaster $hold_buffer_master]]
proc input_count {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr count }
    }
    return $count
}
foreach kind {tile pairlist bank} {
    set master [set ${kind}_master]
    set inputs [expr {[input_count $master] - 1}]
    set ${kind}_hold_room [expr {$inputs * $hold_buffers_per_input * $hold_buffer_area / ($utilization_target * [set ${kind}_height])}]
}

# Channels: the units that live there at the core target over the full height, both pin edges' hold room, both halos
set west_logic [expr {[room $west_area $utilization_target] / $core_height}]
set east_logic [expr {[room $east_area $utilization_target] / $core_height}]
set west_need [expr {$west_logic + 2 * $tile_hold_room + 2 * $macro_halo_x}]
set east_need [expr {$east_logic + 2 * $bank_hold_room + 2 * $macro_halo_x}]

# Share what is left between the two channels by their logic
set left_over [expr {$core_width - $strip_width - 2 * $tile_width - 2 * $bank_width}]
set spare [expr {$left_over - $west_need - $east_need}]
if {$spare < 0} {
    puts "outline: the channels need [format %.1f [expr {-$spare}]] um more than the outline leaves, the strip is narrowed"
}
set west_channel [expr {$west_need + $spare * $west_logic / ($west_logic + $east_logic)}]
set east_channel [expr {$east_need + $spare * $east_logic / ($west_logic + $east_logic)}]

# Keep the channels, and so every macro's place, of an earlier outline where the settings give them
if {[info exists fixed_channels]} {
    lassign $fixed_channels west_channel east_channel
    puts "outline: channels kept at $west_channel um (tiles) and $east_channel um (banks)"
}

# Macro origins in core coordinates
set west_left 0.0
set tile_right_x [snap_up [expr {$tile_width + $west_channel}] $macro_grid_x]
set pairlist_right_x [snap_down [expr {$tile_right_x + $tile_width - $pairlist_width}] $macro_grid_x]
set west_edge [expr {max($tile_right_x + $tile_width, $pairlist_right_x + $pairlist_width)}]
set bank_right_x [snap_down [expr {$core_width - $bank_width}] $macro_grid_x]
set bank_left_x [snap_down [expr {$bank_right_x - $east_channel - $bank_width}] $macro_grid_x]
set east_edge $bank_left_x

# Keep the M5 straps clear of every macro's halo edges. The rails stop at a halo, so a rail via on a strap
# that crosses a halo edge, or stands within the clearance on the rails' side of it, is cut short and fails.
# Strap centres lie at the offset from the core's edge, a VDD and VSS pair every pitch. An edge outside the
# core meets no rail.
proc strap_near {low high} {
    if {$high <= 0 || $low >= $::core_width} { return 0 }
    set first [expr {int(floor(($low - $::strap_offset) / $::strap_pitch)) - 1}]
    for {set pair $first} {$pair <= $first + 3} {incr pair} {
        foreach centre [list [expr {$::strap_offset + $pair * $::strap_pitch}] \
                             [expr {$::strap_offset + $pair * $::strap_pitch + $::strap_width + $::strap_spacing}]] {
            if {$centre - $::strap_width / 2 < $high && $centre + $::strap_width / 2 > $low} { return 1 }
        }
    }
    return 0
}
proc clear_of_straps {name x width} {
    for {set step 0} {$step <= 40} {incr step} {
        foreach direction {-1 1} {
            set moved [expr {$x + $direction * $step * $::macro_grid_x}]
            set left [expr {$moved - $::macro_halo_x}]
            set right [expr {$moved + $width + $::macro_halo_x}]
            if {![strap_near [expr {$left - $::strap_clearance}] $left] && ![strap_near $right [expr {$right + $::strap_clearance}]]} {
                if {$step > 0} { puts "outline: $name moved by [format %.3f [expr {$moved - $x}]] um clear of the M5 straps" }
                return $moved
            }
        }
    }
    error "outline: no place for $name near x = $x clear of the M5 straps"
}
set tile_right_x [clear_of_straps "tile column, east pair" $tile_right_x $tile_width]
set pairlist_right_x [clear_of_straps "pair-list column, east macro" $pairlist_right_x $pairlist_width]
set bank_left_x [clear_of_straps "bank column, west pair" $bank_left_x $bank_width]
set bank_right_x [clear_of_straps "bank column, east pair" $bank_right_x $bank_width]
set west_edge [expr {max($tile_right_x + $tile_width, $pairlist_right_x + $pairlist_width)}]
set east_edge $bank_left_x

set tile_top_y [expr {$core_height - [snap_up $tile_height $macro_grid_y]}]
set tile_bottom_y 0.0
set pairlist_y [snap_down [expr {($core_height - $pairlist_height) / 2}] $macro_grid_y]
set bank_top_y [expr {$core_height - [snap_up $bank_height $macro_grid_y]}]
set bank_bottom_y 0.0

# Strip as placed, and the band for the register file and ring
set strip_width [expr {$east_edge - $west_edge}]
set north_height [snap_up [expr {[room $north_area $strip_utilization_target] / $strip_width}] $row_height]
set strip_top [expr {$core_height - $north_height}]

set utilization_start [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
set strip_utilization_start [expr {($strip_area + $tap_density * $strip_width * $strip_top) / ($strip_width * $strip_top)}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set report [open $::env(OUT_DIR)/outline.rpt w]
foreach {label value} [list \
    "standard cells" $cell_count \
    "cell area, flops as scan twins (um2)" [format %.1f $cell_area] \
    "array cell area (um2)" [format %.1f $strip_area] \
    "north cell area (um2)" [format %.1f $north_area] \
    "west channel cell area (um2)" [format %.1f $west_area] \
    "east channel cell area (um2)" [format %.1f $east_area] \
    "macro area (um2)" [format %.1f $macro_area] \
    "tap area, estimate (um2)" [format %.1f $tap_area] \
    "core width (um)" [format %.3f $core_width] \
    "core height (um)" [format %.3f $core_height] \
    "die width (um)" [format %.3f $die_width] \
    "die height (um)" [format %.3f $die_height] \
    "core utilization at start" [format %.3f $utilization_start] \
    "array strip x (um)" "[format %.3f $west_edge] to [format %.3f $east_edge]" \
    "array strip y (um)" "0.000 to [format %.3f $strip_top]" \
    "array strip width (um)" [format %.3f $strip_width] \
    "north band height (um)" [format %.3f $north_height] \
    "array strip utilization at start" [format %.3f $strip_utilization_start] \
    "tile channel (um)" [format %.3f [expr {$tile_right_x - $tile_width}]] \
    "pair-list channel (um)" [format %.3f [expr {$pairlist_right_x - $pairlist_width}]] \
    "bank channel (um)" [format %.3f [expr {$bank_right_x - $bank_left_x - $bank_width}]] \
    "tile channel need (um)" [format %.3f $west_need] \
    "bank channel need (um)" [format %.3f $east_need] \
    "tile hold room (um)" [format %.3f $tile_hold_room] \
    "pair-list hold room (um)" [format %.3f $pairlist_hold_room] \
    "bank hold room (um)" [format %.3f $bank_hold_room]] {
    puts "outline: $label: $value"
    puts $report "$label\t$value"
}
close $report
