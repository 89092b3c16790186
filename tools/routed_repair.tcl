# Repair on extracted wires, the layout program's own step

# It extracts, repairs setup and hold, routes the changed nets again and takes back a round that ends worse
repair_routed_timing -setup_margin 0 -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -output_drc $out/route_drc.rpt]
