# Layout settings of the 1 GHz grade, read over settings.tcl

# Outline of the 800 MHz revisions: the core and both channels, and so every macro's place, are kept while
# the grade's cells fit that outline at its target, so that the grade drops into the same slot
set fixed_core_size {233.064 179.280}
set fixed_channels {10.712 41.864}
