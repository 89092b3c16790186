# Timing view and parasitics of one corner

set corner $::env(HANDOFF_CORNER)
set out $::env(OUT_DIR)
set name $::env(TOP)_$corner

# Load this corner alone. With several corners in one session, the fast view took the slow corner's
# clock-to-output, which would hide hold misses at the top.
define_corners $corner
foreach lib [concat $::env(HANDOFF_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
read_db $::env(HANDOFF_ODB)

# Extract the routed metal. The kit's rules hold a single model, so every corner takes model 0.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$name.spef
read_spef -corner $corner $out/$name.spef

# Constrain with the built tree, as in the routed reports
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Report the corner's slack beside the view
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_min_period

# Write the block as one cell
write_timing_model -corner $corner -library_name $name $out/$name.lib.raw
