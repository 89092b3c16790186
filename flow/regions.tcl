# Regions of the array strip

proc hold_to_region {name box units} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} continue
        if {[lsearch -exact $units [lindex [split [$inst getName] .] 0]] < 0} continue
        $group addInst $inst
        incr members
    }
    puts "region: $members cells of [join $units { }] held to $name"
}

set strip_left [expr {round(($x0 + $west_edge) * $dbu)}]
set strip_right [expr {round(($x0 + $east_edge) * $dbu)}]
set band_bottom [expr {round(($y0 + $strip_top) * $dbu)}]

# Hold the array to its strip. Without it the placer put a fifth of the array between the bank pairs,
# where the flush and readout belong, and pushed the flush against the east edge.
hold_to_region array_strip [list $strip_left [expr {round($y0 * $dbu)}] $strip_right $band_bottom] $strip_units

# Hold the register file and ring to the band above the array. Without it they sat in the west gap between
# the feature and pair-list pairs, 60 um from the ring ports, in the room of the fill and rulebook logic.
hold_to_region north_band [list $strip_left $band_bottom $strip_right [expr {round(($y0 + $core_height) * $dbu)}]] $north_units
