# Synthesis of wge

set out $env(SYNTH_DIR)
set top $env(TOP)

set_thread_count $env(SYNTH_THREADS)

# Read libraries, LVT first, macros last
read_lef -tech $env(TECH_LEF)
foreach lef $env(SC_LEFS) { read_lef -library $lef }
foreach lib $env(SS_LIBS) { read_liberty $lib }
foreach lib $env(MACRO_LIBS) { read_liberty $lib }

# Bar cells without a scan twin, latches, and the kit's congestion cells
set_dont_use $env(DONT_USE_CELLS)

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart so cells carry their unit's name
set_keep_hierarchy -across -all -min_size 0

read_rtl -top $top {*}$env(RTL_FILES)
link_design $top

# Keep the instantiated clock gates even where their enable is constant
set clock_gates [get_cells -hierarchical u_icg]
puts "synthesis: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FILE)

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
