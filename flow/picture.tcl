# Layout picture from a DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells and macros, with the M9 mesh for bearings
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Layers/* false} -display_option {Layers/M9 true} \
    $::env(PICTURE_PNG)
