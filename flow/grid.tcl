# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Bumps on a square pitch centred on the die, VDD and VSS alternating like a checkerboard
# Bumps fill the die at their pitch, each pad wholly inside it, so that no corner is more than about half a
# pitch from a bump of either net
set bump_columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

define_pdn_grid -name core -voltage_domains Core -starts_with POWER -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps over logic and macros. The M5 offset keeps every strap clear of the ends of the SRAMs' M4 supply
# bars: at 0.3 a VSS strap overlapped the bar ends of the two west 256x64 SRAMs by only 40 nm, too little
# for a via, and 110 vias failed. Offsets from 1.31 to 2.59 um leave no strap across a bar end.
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh to the bumps. M8 and M9 carry no signals, so they are dense: a bump feeds a single point of a
# sparse mesh, and the spreading from that point set most of the static drop.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.6 -pitch 25.0 -offset 12.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Widen the V6 cut pitch: the default via arrays break V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}

# Widen the V8 cut pitch, as for V6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: the M5 straps cross their M4 supply bars
define_pdn_grid -name sram -macro -default -voltage_domains Core -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

# The report is written only when a via fails, so an old one must go first
file delete -force $::env(OUT_DIR)/grid_failed_vias.rpt
pdngen -failed_via_report $::env(OUT_DIR)/grid_failed_vias.rpt
source [file join [file dirname [info script]] grid_check.tcl]

# Bump feed points: every stretch of the bump's own net on M9 under its pad, one point every 1.6 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bumps [open $::env(OUT_DIR)/bumps.csv w]
puts $bumps "net,layer,x_um,y_um"
set half_pad [expr {$bump_pad / 2}]
set point_step 1.6
set bump_count 0
for {set i 0} {$i < $bump_columns} {incr i} {
    for {set j 0} {$j < $bump_rows} {incr j} {
        set x [expr {$bump_x0 + $i * $bump_pitch}]
        set y [expr {$bump_y0 + $j * $bump_pitch}]
        set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        set points 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                set x_low [expr {max([$box xMin] / double($dbu), $x - $half_pad)}]
                set x_high [expr {min([$box xMax] / double($dbu), $x + $half_pad)}]
                set y_low [expr {max([$box yMin] / double($dbu), $y - $half_pad)}]
                set y_high [expr {min([$box yMax] / double($dbu), $y + $half_pad)}]
                if {min($x_high - $x_low, $y_high - $y_low) < $mesh_width - 0.01 || max($x_high - $x_low, $y_high - $y_low) < $point_step} continue
                # Step along the strap's long side, on its centre line
                if {$x_high - $x_low <= $y_high - $y_low} {
                    set centre [expr {($x_low + $x_high) / 2}]
                    for {set along [expr {$y_low + $point_step / 2}]} {$along <= $y_high - $point_step / 2 + 0.001} {set along [expr {$along + $point_step}]} {
                        puts $bumps [format "%s,M9,%.3f,%.3f" $net_name $centre $along]
                        incr points
                    }
                } else {
                    set centre [expr {($y_low + $y_high) / 2}]
                    for {set along [expr {$x_low + $point_step / 2}]} {$along <= $x_high - $point_step / 2 + 0.001} {set along [expr {$along + $point_step}]} {
                        puts $bumps [format "%s,M9,%.3f,%.3f" $net_name $along $centre]
                        incr points
                    }
                }
            }
        }
        if {$points == 0} { error "grid: no $net_name strap on M9 under the bump at $x $y" }
        incr bump_count
    }
}
close $bumps
puts "grid: $bump_columns x $bump_rows bumps at a $bump_pitch um pitch, $bump_count fed, feed points in [file tail $::env(OUT_DIR)]/bumps.csv"
