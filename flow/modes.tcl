# Both modes for repair

# Functional constraints replace those read so far; the shift mode gets scenes of its own at both corners,
# so that repair sees the scan shift and test-mode reset paths too. Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode shift
set_propagated_clock [all_clocks]
define_scene shift_ss -mode shift -liberty [concat $::env(SS_LIBS) $::env(MACRO_LIBS)]
define_scene shift_ff -mode shift -liberty [concat $::env(FF_LIBS) $::env(MACRO_LIBS)]
set_mode func

# The slow and fast scene of each mode
set ::mode_scenes {func {ss ff} shift {shift_ss shift_ff}}
