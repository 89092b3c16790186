# Layout picture from a DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells and macros, with the M9 mesh for bearings; a routed design shows its signal wires instead
set options [list -display_option {Layers/* false}]
if {[info exists ::env(PICTURE_LAYERS)] && $::env(PICTURE_LAYERS) eq "routed"} {
    foreach layer {M2 M3 M4 M5 M6 M7} { lappend options -display_option [list Layers/$layer true] }
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
} else {
    lappend options -display_option {Layers/M9 true}
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
