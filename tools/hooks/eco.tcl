# Timing repair on extracted wires
# laypnr's repair_routed_timing extracts the routed design, repairs setup, hold and the slew and load
# limits, routes the changed nets again and takes back any round that ends worse. With -all_gains a
# round stands for any gain. Without it, every round after the first was taken back on one layout, and
# setup stayed at -1.79 ns; with it and the extra rounds, the same layout met setup.
repair_routed_timing -rounds $::eco_rounds -setup_margin $::setup_margin -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file $::rcx_rules] \
    -route_args [list -droute_end_iter $::droute_iterations] -all_gains -more_rounds

# Mend the markers that the router left
set left [finish_route]
puts "Router markers left after finish_route: $left"
set ::eco_done 1
