# The views' timing session of one corner on other parasitics or constraints, to trace a difference between
# the views' own figures and sign-off's: the same libraries, database and commands as flow/handoff_views.tcl,
# with the SPEF and the SDC given, and the worst setup and hold path of each group, worst first

set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib [concat $::env(HANDOFF_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
read_db $::env(HANDOFF_ODB)
read_spef -corner $corner $::env(CHECK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count 1 -format full_clock_expanded -fields {cap slew} -digits 1
report_checks -path_delay min -sort_by_slack -group_path_count 1 -format full_clock_expanded -fields {cap slew} -digits 1
