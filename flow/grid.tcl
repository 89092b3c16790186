# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Bumps on a square pitch centred on the die, VDD and VSS alternating like a checkerboard
set bump_columns [expr {int($die_width / $bump_pitch)}]
set bump_rows [expr {int($die_height / $bump_pitch)}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# Straps under each bump column: a VDD and a VSS strap side by side, both inside the pad
set m9_width 1.6
set m9_spacing 4.0
if {2 * $m9_width + $m9_spacing > $bump_pad} { error "grid: the M9 strap pair is wider than a bump pad" }
# The offset places the centre line of the first strap of a pair
set m9_offset [expr {$bump_x0 - $core_margin - ($m9_width + $m9_spacing) / 2}]

define_pdn_grid -name core -voltage_domains Core -starts_with POWER -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps over logic and macros
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh to the bumps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.6 -pitch 25.0 -offset 12.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.0 -pitch 25.0 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch -offset $m9_offset -starts_with POWER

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

pdngen -failed_via_report $::env(OUT_DIR)/grid_failed_vias.rpt

# Bump feed points, on the M9 strap of each bump's own net
set bumps [open $::env(OUT_DIR)/bumps.csv w]
puts $bumps "net,layer,x_um,y_um"
for {set i 0} {$i < $bump_columns} {incr i} {
    for {set j 0} {$j < $bump_rows} {incr j} {
        set x [expr {$bump_x0 + $i * $bump_pitch}]
        set y [expr {$bump_y0 + $j * $bump_pitch}]
        if {($i + $j) % 2 == 0} {
            set net VDD
            set strap_x [expr {$x - $m9_spacing / 2 - $m9_width / 2}]
        } else {
            set net VSS
            set strap_x [expr {$x + $m9_spacing / 2 + $m9_width / 2}]
        }
        puts $bumps [format "%s,M9,%.3f,%.3f" $net $strap_x $y]
    }
}
close $bumps
puts "grid: $bump_columns x $bump_rows bumps at a $bump_pitch um pitch, feed points in [file tail $::env(OUT_DIR)]/bumps.csv"
