# Timing repair on extracted wires
# laypnr's repair_routed_timing extracts the routed design, repairs setup and hold, routes the changed
# nets again and takes back any round that ends worse.
repair_routed_timing -rounds 3 -setup_margin $::setup_margin -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/IHP_rcx_patterns.rules]

# Count what the repair's routing left
detailed_route -check_only -output_drc $::build_dir/droute_drc.rpt
